# Wire RC of the estimates
#
# The nominal values are fitted to the OpenRCX extraction of the routed block of run r07 (rcx_patterns.rules, typical
# SPEF) against each net's routed length by layer, and each corner takes the extraction's own scale factor. The fit
# puts 20 ohm on every via, the tech LEF's value. See CMCU wire RC correlation (run r07), sections 4 and 6.

# Nominal layer values as {resistance capacitance}, in kohm/um and pF/um. The estimate reaches each pin through Via1
# and a Metal2 stub, so Metal1 carries no estimated wire. It keeps the rules' resistance and the platform's zero
# capacitance.
set layer_rc_nominal {
  Metal1 {0.6875e-3 1e-10}
  Metal2 {0.44e-3 0.140e-3}
  Metal3 {0.44e-3 0.150e-3}
  Metal4 {0.44e-3 0.165e-3}
  Metal5 {0.44e-3 0.182e-3}
}
set via_res_nominal {Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3}

# Steiner estimate, per um of Steiner length, fitted on the signal nets of 100 um or more and on the clock nets of the
# default rule, so the detours round the macros and the vias are folded in
set signal_rc_nominal {1.84e-3 0.181e-3}
set clock_rc_nominal {3.47e-3 0.134e-3}

# Set layer, via and Steiner wire RC at each corner that the session defines, scaled as extract_corners scales
# the extraction
proc apply_wire_rc {layers vias signal clock scales} {
  foreach {corner scale} $scales {
    if {[sta::find_scene $corner] eq "NULL"} continue
    foreach {layer values} $layers {
      lassign $values res cap
      set_layer_rc -corner $corner -layer $layer -resistance [expr {$scale * $res}] -capacitance [expr {$scale * $cap}]
    }
    foreach {via res} $vias {
      set_layer_rc -corner $corner -via $via -resistance [expr {$scale * $res}]
    }
    lassign $signal res cap
    set_wire_rc -corner $corner -signal -resistance [expr {$scale * $res}] -capacitance [expr {$scale * $cap}]
    lassign $clock res cap
    set_wire_rc -corner $corner -clock -resistance [expr {$scale * $res}] -capacitance [expr {$scale * $cap}]
  }
}

set layer_rc_scale {slow 1.11 typ 1.0 fast 0.89}
apply_wire_rc $layer_rc_nominal $via_res_nominal $signal_rc_nominal $clock_rc_nominal $layer_rc_scale
