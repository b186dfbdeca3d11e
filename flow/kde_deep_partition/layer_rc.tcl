# ----------------------------------------------------------------------------
# layer_rc.tcl : router wire values, copied from the base partition
# ----------------------------------------------------------------------------
# A copy of flow/kde_partition/layer_rc.tcl, which scripts/layer_rc_fit.py fitted
# to sign-off's typical extraction of the base partition (inputs 6_final.def
# d584d3dc, typ_1p20V_25C.spef d0912191). This level has the same layers,
# rules and cells, so the values stand until they are fitted to its own
# routed layout.
# Fit options: --layers Metal2,Metal3,Metal4,Metal5 --vias Via1,Via2,Via3,Via4 --min-nets 4
#   --statistic p75 --corners slow=1.12,fast=0.88
# Capacitance is each layer's p75 over signal nets of 100 um or more with 80%
# of their length on it.
# Sign-off's corner parasitics scale capacitance alone, so resistance is the
# same at every corner.

# slow corner, capacitance times 1.12
set_layer_rc -corner slow -layer Metal2    -resistance 4.3638E-04 -capacitance 1.7842E-04
set_layer_rc -corner slow -layer Metal3    -resistance 4.4238E-04 -capacitance 1.8772E-04
set_layer_rc -corner slow -layer Metal4    -resistance 4.3587E-04 -capacitance 2.0391E-04
set_layer_rc -corner slow -layer Metal5    -resistance 4.3962E-04 -capacitance 1.7404E-04
set_layer_rc -corner slow -via Via1        -resistance 2.0075E-02
set_layer_rc -corner slow -via Via2        -resistance 2.0091E-02
set_layer_rc -corner slow -via Via3        -resistance 2.0093E-02
set_layer_rc -corner slow -via Via4        -resistance 2.0133E-02
set_wire_rc -corner slow -signal -resistance 4.3871E-04 -capacitance 1.8834E-04
set_wire_rc -corner slow -clock  -resistance 4.3842E-04 -capacitance 1.3775E-04

# fast corner, capacitance times 0.88
set_layer_rc -corner fast -layer Metal2    -resistance 4.3638E-04 -capacitance 1.4019E-04
set_layer_rc -corner fast -layer Metal3    -resistance 4.4238E-04 -capacitance 1.4750E-04
set_layer_rc -corner fast -layer Metal4    -resistance 4.3587E-04 -capacitance 1.6022E-04
set_layer_rc -corner fast -layer Metal5    -resistance 4.3962E-04 -capacitance 1.3674E-04
set_layer_rc -corner fast -via Via1        -resistance 2.0075E-02
set_layer_rc -corner fast -via Via2        -resistance 2.0091E-02
set_layer_rc -corner fast -via Via3        -resistance 2.0093E-02
set_layer_rc -corner fast -via Via4        -resistance 2.0133E-02
set_wire_rc -corner fast -signal -resistance 4.3871E-04 -capacitance 1.4798E-04
set_wire_rc -corner fast -clock  -resistance 4.3842E-04 -capacitance 1.0823E-04
