# =============================================================================
# layer_rc.tcl
# Layer and wire RC fitted to sign-off extraction
# =============================================================================

# Generated from run R08's databases by
#   python3 scripts/rc_correlation.py --build /var/cache/hartberg/r08/build \
#     --work /var/cache/hartberg/rcwork/r09
# Do not edit by hand.
# Units are the Liberty's: kohm and pF per um, kohm per via.
# Source it after read_liberty with the corners slow and fast defined.

# The values are fitted to the global-route estimate, not to the routed
# wire. Metal2 also carries the estimate's pin stubs, so its capacitance lies
# under the routed wire's, and the via resistance that the estimate misses
# goes into the upper layers. Metal1 carries no wire in the estimate and
# keeps the platform's values; the top vias take sign-off's cut resistance.

# -----------------------------------------------------------------------------
# Slow corner
# -----------------------------------------------------------------------------

set_layer_rc -corner slow -layer Metal1  -resistance 8.54576e-03 -capacitance 1.00000e-10
set_layer_rc -corner slow -layer Metal2  -resistance 4.47282e-04 -capacitance 1.15603e-04
set_layer_rc -corner slow -layer Metal3  -resistance 5.22578e-04 -capacitance 1.95129e-04
set_layer_rc -corner slow -layer Metal4  -resistance 5.36849e-04 -capacitance 1.81023e-04
set_layer_rc -corner slow -layer Metal5  -resistance 8.77858e-04 -capacitance 1.84766e-04
set_layer_rc -corner slow -via   Via1    -resistance 1.52822e-02
set_layer_rc -corner slow -via   Via2    -resistance 1.43109e-02
set_layer_rc -corner slow -via   Via3    -resistance 1.63589e-02
set_layer_rc -corner slow -via   Via4    -resistance 1.42008e-02
set_layer_rc -corner slow -via   TopVia1 -resistance 4.00000e-03
set_layer_rc -corner slow -via   TopVia2 -resistance 2.20000e-03
set_wire_rc  -corner slow -signal -resistance 1.68828e-03 -capacitance 2.11763e-04
set_wire_rc  -corner slow -clock  -resistance 2.06177e-03 -capacitance 1.49956e-04

# -----------------------------------------------------------------------------
# Fast corner
# -----------------------------------------------------------------------------

set_layer_rc -corner fast -layer Metal1  -resistance 8.54576e-03 -capacitance 1.00000e-10
set_layer_rc -corner fast -layer Metal2  -resistance 4.47282e-04 -capacitance 9.08313e-05
set_layer_rc -corner fast -layer Metal3  -resistance 5.22578e-04 -capacitance 1.53316e-04
set_layer_rc -corner fast -layer Metal4  -resistance 5.36849e-04 -capacitance 1.42233e-04
set_layer_rc -corner fast -layer Metal5  -resistance 8.77858e-04 -capacitance 1.45174e-04
set_layer_rc -corner fast -via   Via1    -resistance 1.52822e-02
set_layer_rc -corner fast -via   Via2    -resistance 1.43109e-02
set_layer_rc -corner fast -via   Via3    -resistance 1.63589e-02
set_layer_rc -corner fast -via   Via4    -resistance 1.42008e-02
set_layer_rc -corner fast -via   TopVia1 -resistance 4.00000e-03
set_layer_rc -corner fast -via   TopVia2 -resistance 2.20000e-03
set_wire_rc  -corner fast -signal -resistance 1.68828e-03 -capacitance 1.66385e-04
set_wire_rc  -corner fast -clock  -resistance 2.06177e-03 -capacitance 1.17823e-04
