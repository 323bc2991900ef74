#!/usr/bin/env bash
# Bad inputs for check-views-unit, edited in a copy of the top's views: the
# sd_ack pin and the M7 obstruction out of the LEF, the slow model marked at
# the typical corner, the typical model emptied, a source of the sign-off
# installation in the func SDC and a port the top lacks in the shift SDC
# usage: edit_unit_views.sh VIEWS_DIR
set -euo pipefail
dir=$1

# abstract
awk '
  $1 == "PIN" && $2 == "sd_ack" { skip = 1 }
  skip && $1 == "END" && $2 == "sd_ack" { skip = 0; next }
  skip { next }
  /^  OBS/ { obstruction = 1 }
  obstruction && $1 == "LAYER" && $2 == "M7" { drop = 1; next }
  drop && $1 == "RECT" { next }
  { drop = 0; print }
  /^  END$/ { obstruction = 0 }
' "$dir/tlb_unit.lef" > "$dir/tlb_unit.lef.new"
mv "$dir/tlb_unit.lef.new" "$dir/tlb_unit.lef"
! grep -q 'PIN sd_ack$' "$dir/tlb_unit.lef"

# timing models
sed -i -e 's/^\( *nom_voltage *: *\)[0-9.]*;/\10.70;/' -e 's/^\( *nom_temperature *: *\)[0-9.]*;/\125.0;/' \
  "$dir/tlb_unit_slow.lib"
grep -q 'nom_voltage *: *0.70;' "$dir/tlb_unit_slow.lib"
: > "$dir/tlb_unit_typical.lib"

# constraints
sed -i '0,/^create_clock/s//source \/opt\/signoff\/sdc.tcl\ncreate_clock/' "$dir/tlb_unit_func.sdc"
grep -q '^source ' "$dir/tlb_unit_func.sdc"
sed -i 's/get_ports {sd_ack}/get_ports {sd_acknowledge}/' "$dir/tlb_unit_shift.sdc"
grep -q 'sd_acknowledge' "$dir/tlb_unit_shift.sdc"
