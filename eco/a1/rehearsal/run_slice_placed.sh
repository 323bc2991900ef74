#!/bin/bash
# rehearsal of change 1 on the placed A0 slice, without routing
set -e
cd "$(dirname "$0")/../../.."
root=$(pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7

# A1 sources from eco/a1/rtl.patch
make --no-print-directory a1-rtl
rtl=$root/build/a1/rtl

# The scripts of the rehearsal sit beside this driver; ECO_SCRIPTS points
# elsewhere when they are checked out in another tree.
export ECO_SCRIPTS=${ECO_SCRIPTS:-$root/eco/a1/rehearsal}
export ECO_FLOW_LIB=$root/flow/lib PLATFORM_DIR=$platform FLOW_HOME
export ECO_ODB=${ECO_ODB:-$root/build/tlb_slice/placed.odb} ECO_SDC=$root/constraints/tlb_slice.sdc
export ECO_DIR=${ECO_DIR:-$root/build/a1/slice_placed} ECO_EDITED_ODB=${ECO_EDITED_ODB:-$root/build/a1/slice_placed/edited.odb}
export ECO_RTL="$rtl/tlb_pkg.sv $rtl/sram_256x34.sv $rtl/sram_256x64.sv $rtl/clock_gate.sv $(ls $rtl/slice_*.sv | tr '\n' ' ') $rtl/tlb_slice.sv"
export ECO_MACRO_LIBS_SLOW="$platform/lib/NLDM/fakeram7_256x34.lib $platform/lib/NLDM/fakeram_256x64.lib"
export ECO_MACRO_LIBS_FAST=$ECO_MACRO_LIBS_SLOW
export ECO_SPARE_LIMIT=${ECO_SPARE_LIMIT:-30} ECO_ROUTE=0 ECO_THREADS=${ECO_THREADS:-4}

mkdir -p $ECO_DIR
openroad -no_init -no_splash -threads $ECO_THREADS -exit $ECO_SCRIPTS/eco_a1_slice.tcl
