# ============================================================================
# rc.tcl  Layer parasitics for placement and timing estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry only the supply mesh. The platform gives them no resistance,
# which stops the power grid analysis (PSM-0021), so the extraction rules'
# values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, so clock nets take M5's values.
set_wire_rc -clock -layer M5
