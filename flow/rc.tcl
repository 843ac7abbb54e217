# ------------------------------------------------------------------
# rc.tcl   Wire resistance and capacitance for estimates
# ------------------------------------------------------------------

# Per-micron values correlated on IHP SG13G2 layouts. Metal1 carries a
# minute positive capacitance, because the fitted value came out below 0.
# Layer      resistance     capacitance
foreach {layer resistance capacitance} {
    Metal1   8.54576e-03    1.0e-10
    Metal2   2.53519e-03    1.69121e-04
    Metal3   1.54329e-03    1.82832e-04
    Metal4   6.31424e-04    1.66454e-04
    Metal5   6.84051e-04    8.57431e-05
} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Cut       resistance
foreach {cut resistance} {
    Via1     2.0e-03
    Via2     2.0e-03
    Via3     2.0e-03
    Via4     2.0e-03
    TopVia1  0.4e-03
    TopVia2  0.22e-03
} {
    set_layer_rc -via $cut -resistance $resistance
}

set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
set_wire_rc -clock  -resistance 2.48603e-03 -capacitance 1.44812e-04
