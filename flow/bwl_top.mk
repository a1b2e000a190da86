# Top level: four channel partitions in one column, u_channel0 at the south
DESIGN_JSON := design.json
KEEP_MODULES := adc_capture register_port coefficient_bridge bypass_select deskew sample_shifter acquisition_output reset_synchronizer
BLACKBOXES := bwl_channel
BLOCKS := bwl_channel
MACROS := fakeregfile_64x64
CLOCK_PERIOD_PS := 909

# Mapped to SLVT freely, the top's muxes and registers came out 44% SLVT
SYNTH_VT_TAGS := L R

# Floorplan: the die twice as wide as tall, strips around the column of
# partitions, channels as wide as allowed and the keep-out above the column
# (python3 scripts/top_outline.py ... --explain prints the derivation)
WEST_STRIP := 10
EAST_STRIP := 55
ASPECT_RATIO := 2
CHANNEL_MAX := 12
KEEPOUT_SIZE := 25
OUTLINE := $(shell python3 scripts/top_outline.py flow/bwl_channel.mk $(WEST_STRIP) $(EAST_STRIP) $(CHANNEL_MAX) $(KEEPOUT_SIZE) $(ASPECT_RATIO))
DIE_AREA := $(wordlist 1,4,$(OUTLINE))
CORE_AREA := $(wordlist 5,8,$(OUTLINE))
KEEPOUT := $(wordlist 9,12,$(OUTLINE))
SOUTH_MARGIN := $(word 13,$(OUTLINE))
CHANNEL_GAP := $(word 14,$(OUTLINE))
MACRO_HALO := 1.08

# Deskew SRAMs: the gap west of the first keeps the bypass and write logic on
# the pin side, the second leaves the other SRAM's pins a channel
DESKEW_GAPS := 9.0 3.0
TARGET_UTILIZATION :=

# A quarter of the M7 tracks stay free for the chip, in stripes of 21 tracks
# every 80 (5.12 um at the 0.064 um pitch): 85 stripes hold 1,785 of the die's
# 6,879 tracks (25.9%). The M5 straps share the period and the M9 pairs have
# twice it, so every via stack that lands on M7 falls between the stripes.
# Track 76 puts the stripes between the pairs that bwl_top.pdn.tcl places over
# the partition strap ends, and pdn fails otherwise.
RESERVED_M7 := 80 21 76

# Pins: each channel's samples in its own lane, acq pins below the keep-out
PINS_WEST := adc_data*
PINS_EAST := acq_*
PINS_SOUTH := clk_* rst_* reg_* scan_*
PINS_NORTH :=
CLOCK_PIN :=

# Routing and supply
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
SUPPLY_PIN_LAYER := M9

# Scan: chains 16, 18 and 19 on clk_dsp and chain 17 on clk_reg, as the
# partitions hold 0 to 15. Three clk_dsp chains of about 1,300 flops match the
# partitions' chains, so no chain sets the shift time alone. The ports are on
# the south edge, so the chains run in upright bands and end near them.
SCAN_CHAINS := clk_dsp:16,18,19 clk_reg:17
SCAN_PORT_SIDE := south
SCAN_NOT_LAST := stage1

# Placement. Each lane's APPLY strobe stage stands in its part of the east
# strip, so the wire from the bridge has a cycle of its own. The settings
# stages stay where the placer puts them, since each feeds one register of
# the lane, and pulling them east put their repair buffers in the channels.
PLACE_DENSITY := 0.62
PULL_TO_LOADS := lane_strobe*

# Clock tree. Built without obstruction awareness, the tree crosses the
# partitions on M7 rather than going round them along the south margin, and
# the west strip's capture registers come 55 ps after the mean, not 80
# (runs/cts_top_ports_1.rst). The branches whose leaves are all more than
# 25 ps before the latest leaf then get buffers ahead of them
# (flow/clock_pad.tcl), so that registers at ports sit near the mean arrival.
CTS_EXTRA_ARGS := -no_obstruction_aware
CLOCK_PAD_BELOW_PS := 25

# Repair of slew and load with 15% margin and wires of at most 100 um (see
# repair_design_args in flow/load.tcl): 16 pins of top sign-off 2 were over
# the slew limit, the worst on a 149 um net in the north margin.
REPAIR_DESIGN_ARGS := -slew_margin 15 -max_wire_length 100

# Hold repaired to 5 ps at the top, as in the channel. The 7 ps that flat
# timing read below the top's own figure across the partition boundary is
# extra hold uncertainty on the boundary paths (constraints/bwl_top.flow.sdc).
HOLD_MARGIN_PS := 5

# Clock trunks routed alone before the signals, with M2 to M5 closed but
# within 0.2 um of each trunk pin (flow/trunk_route.tcl): routed with the
# signals, the trunks left their M6 and M7 guides for M5 descents and M3
# joins, 16.6 um below M6 in the make signoff of 295de35.
TRUNK_PIN_WINDOW := 0.2
