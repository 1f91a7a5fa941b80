# A normalizer against its form at netlist freeze, by proof (yosys -c)
yosys -import

set root $::env(FLOW_ROOT)

proc read_normalizer {file defines name} {
  read_slang -D SYNTHESIS -D BGS_LANES=1 {*}$defines --top tile_normalize \
    $::root/rtl/common/bgs_pkg.sv $::root/rtl/tile/tile_divider.sv $file
  hierarchy -check -top tile_normalize
  yosys proc
  flatten
  memory -nomap
  memory_map
  opt_clean
  yosys rename tile_normalize $name
  design -stash $name
}

read_normalizer $::env(EQUIV_FROZEN) $::env(EQUIV_FROZEN_DEFINES) frozen
read_normalizer $::env(EQUIV_CURRENT) {} current

design -copy-from frozen -as frozen frozen
design -copy-from current -as current current
equiv_make frozen current equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
