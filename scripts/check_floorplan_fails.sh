#!/bin/sh
openroad=${1:-openroad -no_init -no_splash -exit}
build=${BUILD:-build/hydrus_rpf}
work=$(mktemp -d)
status=0

expect() {
  check=$1
  shift
  if env "$@" $openroad scripts/check_floorplan.tcl > "$work/log" 2>&1 && ! grep -q "^FAIL $check " "$work/log"; then
    echo "NOT CAUGHT $check: $*"
    status=1
  elif grep -q "^FAIL $check " "$work/log"; then
    echo "caught     $(grep "^FAIL $check " "$work/log")"
  else
    echo "NOT CAUGHT $check (no FAIL line): $*"
    tail -3 "$work/log"
    status=1
  fi
}

damage() {
  DAMAGE=$1 DAMAGE_IN=$2 DAMAGE_OUT=$work/$1.odb $openroad scripts/damage.tcl > "$work/damage.log" 2>&1 \
    || { echo "damage $1 failed"; tail -3 "$work/damage.log"; status=1; }
}

floorplan="CHECK_PARTS=floorplan"
placed="CHECK_PARTS=placed"

expect utilization $floorplan CHECK_UTILIZATION=0.60
expect outline $floorplan CHECK_ASPECT=1.4
expect halo_rows $floorplan CHECK_HALO=3.0
expect pin_layer $floorplan CHECK_PIN_LAYER=M4
expect routing_layers $floorplan CHECK_TOP_LAYER=M6
expect scan_chains $placed CHECK_CHAINS=15

damage macro_off_grid $build/floorplan.odb
expect macro_grid $floorplan CHECK_FLOORPLAN=$work/macro_off_grid.odb
damage macro_facing_edge $build/floorplan.odb
expect macro_pins_inward $floorplan CHECK_FLOORPLAN=$work/macro_facing_edge.odb
damage bank_unpaired $build/floorplan.odb
expect bank_pairs $floorplan CHECK_FLOORPLAN=$work/bank_unpaired.odb
damage pin_swap $build/floorplan.odb
expect pins_south $floorplan CHECK_FLOORPLAN=$work/pin_swap.odb
damage pin_on_west_edge $build/floorplan.odb
expect pins_placed $floorplan CHECK_FLOORPLAN=$work/pin_on_west_edge.odb
damage clock_pin_moved $build/floorplan.odb
expect pin_halves $floorplan CHECK_FLOORPLAN=$work/clock_pin_moved.odb
# an interface document whose AXI4-Lite table lists awprot before awaddr
awk '/^s_axil_awaddr /{held=$0; next} {print} /^s_axil_awprot /{print held}' doc/interface.rst > $work/interface.rst
expect pins_north $floorplan CHECK_INTERFACE=$work/interface.rst

damage cell_in_halo $build/place.odb
expect halo_cells $placed CHECK_PLACED=$work/cell_in_halo.odb
damage flop_without_scan $build/place.odb
expect scan_replaced $placed CHECK_PLACED=$work/flop_without_scan.odb
damage chain_clock_mixed $build/place.odb
expect scan_domains $placed CHECK_PLACED=$work/chain_clock_mixed.odb
damage chain_ends_on_first_stage $build/place.odb
expect scan_ends $placed CHECK_PLACED=$work/chain_ends_on_first_stage.odb
damage enable_cut $build/place.odb
expect scan_enable $placed CHECK_PLACED=$work/enable_cut.odb

rm -rf "$work"
[ $status -eq 0 ] && echo "every check failed on its bad input" || echo "some checks passed a bad input"
exit $status
