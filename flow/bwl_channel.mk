# Channel partition, hardened once and placed four times at the top
DESIGN_JSON := designs/bwl_channel.json
KEEP_MODULES := polyphase_decimator octave_decimator long_fir fir_lane octave_interpolator polyphase_interpolator channel_sequencer
BLACKBOXES :=
BLOCKS :=
MACROS := $(KIT_MACROS)
CLOCK_PERIOD_PS := 909

# Floorplan: 118 rows with the macros along the south edge, and the width that
# gives 53% utilization from the first full synthesis (scripts/derive_outline.tcl)
DIE_AREA := 0 0 375.192 32.94
CORE_AREA := 0.54 0.54 374.652 32.4
MACRO_HALO := 1.08
TARGET_UTILIZATION := 53

# Pin sides, in order from the south-west and north-east corners
PINS_WEST := rst_n scan_* cfg_* restart coef_* in_data*
PINS_EAST := out_valid out_run out_data*
PINS_SOUTH := clk_dsp
PINS_NORTH :=
CLOCK_PIN := clk_dsp

# Routing and supply
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
SUPPLY_PIN_LAYER := M6

# Scan: four chains on clk_dsp
SCAN_CHAINS := clk_dsp:0,1,2,3
SCAN_NOT_LAST :=

# Placement
PLACE_DENSITY := 0.62

# Clock tree. The in_data and coefficient registers stand at the west edge,
# at the far end of the tree: their leaves take their clock from one level
# higher, since at the leaf level they came up to 48.2 ps after the mean at
# SS in sign-off (at most 45.5 ps) and lacked 35 to 46 ps of hold at FF
# (runs/recovery_1.rst)
PORT_LEAVES_UP := 1

# Clock trunks routed alone before the signals, with M2 to M4 closed but
# within 0.2 um of each trunk pin (flow/trunk_route.tcl), as at the top
TRUNK_PIN_WINDOW := 0.2
