# Retimed RTL against its pre-change reference (SymbiYosys, smtbmc with z3)
#
#   make rtl-equivalence            east edge, bank port at LANES 1 and 2
#   make rtl-equivalence-selftest   the same on broken variants, which must fail
#
# Both run from the repository root, because the sby files name their
# sources from there.

EQUIVALENCE_OUT ?= build/equivalence

.PHONY: rtl-equivalence rtl-equivalence-selftest

rtl-equivalence:
	sby -f -d $(EQUIVALENCE_OUT)/east_edge tests/equivalence/east_edge.sby proof
	sby -f -d $(EQUIVALENCE_OUT)/bank_port_lanes1 tests/equivalence/bank_port.sby lanes1
	sby -f -d $(EQUIVALENCE_OUT)/bank_port_lanes2 tests/equivalence/bank_port.sby lanes2

# sby exits 0 here only when the expected counterexample is found
rtl-equivalence-selftest:
	sby -f -d $(EQUIVALENCE_OUT)/east_edge_selftest tests/equivalence/east_edge.sby selftest
	sby -f -d $(EQUIVALENCE_OUT)/bank_port_selftest1 tests/equivalence/bank_port.sby selftest1
	sby -f -d $(EQUIVALENCE_OUT)/bank_port_selftest2 tests/equivalence/bank_port.sby selftest2
