# Takes the M5 blockages over the macros' pin columns out of a placed DEF, so
# that vias onto the pins can land within spacing of the macros' power
# shapes. scripts/check_floorplan.tcl must fail on the result.
/^BLOCKAGES [0-9]* ;$/,/^END BLOCKAGES$/{
  /^    - LAYER M5 RECT/d
  s/^BLOCKAGES [0-9]* ;$/BLOCKAGES 0 ;/
}
