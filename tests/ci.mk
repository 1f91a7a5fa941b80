# continuous integration: the checks of every landing
.PHONY: ci
ci:
	bash tests/ci.sh
