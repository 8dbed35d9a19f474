# RELEASE 1.2: POWER AND AREA RECOVERY
# Release 1.1's patched RTL placed and routed again with release 1.0's floorplan, pins and
# stages, in a folder of its own. Read by the Makefile when RECOVERY = 1, after the settings of
# release 1.0, so that a setting set here wins (doc/recovery.rst derives each value). Release
# 1.3 runs the same flow on its own RTL copy in its own folder, named by RECOVERY_DIR and
# RECOVERY_RTL (flow/recovery_release.mk).
RECOVERY_BUILD   := $(or $(RECOVERY_DIR),build/recovery)
RECOVERY_RTL_DIR := $(or $(RECOVERY_RTL),build/eco_tap_zero/rtl)

# FLOORPLAN
# Release 1.0's core, 216.0 x 155.52 um in a die of 220.32 x 159.84 um, whatever the netlist's
# area: release 1.3's mends grew the netlist enough for the utilization rule to give a core one
# site wider, and its first release run failed the frozen outline and pins (runs/r13_mends.rst).
CORE_SIZE_UM := 216.000 155.520
export CORE_SIZE_UM

# CLOCK TREE STAGE
# The listed memories hang one tree level higher, leaves with few registers take a smaller
# buffer and leaves with a register file a larger one, and the chains are restitched by clock
# leaf before any timing repair.
MEMORY_CLOCK_EARLY          := *u_sram.u_macro
CORE_TREE_LEAF_SMALL        := BUFx6f_ASAP7_75t_L
CORE_TREE_LEAF_SMALL_SINKS  := 18
CORE_TREE_LEAF_MEMORY       := BUFx16f_ASAP7_75t_L
export MEMORY_CLOCK_EARLY CORE_TREE_LEAF_SMALL CORE_TREE_LEAF_SMALL_SINKS CORE_TREE_LEAF_MEMORY

TREE_STEP_SCRIPTS := flow/memory_clocks.py flow/leaf_sizing.py flow/scan_restitch.py
define TREE_STEPS
cp $@ $(BUILD)/4_1_0_tree.odb
$(PYTHON_ODB) flow/memory_clocks.py $(BUILD)/4_1_0_tree.odb $(BUILD)/4_1_1_memory.odb 2>&1 | tee $(LOGS)/4_1_1_memory.log
$(PYTHON_ODB) flow/leaf_sizing.py $(BUILD)/4_1_1_memory.odb $(BUILD)/4_1_2_leaves.odb 2>&1 | tee $(LOGS)/4_1_2_leaves.log
$(PYTHON_ODB) flow/scan_restitch.py $(BUILD)/4_1_2_leaves.odb $@ 2>&1 | tee $(LOGS)/4_1_3_restitch.log
endef

# CLOCK MEANS
# Each clock's mean arrival at its registers is brought to release 1.0's at the same stage and
# with the same estimates, by the sizes of the first and last levels of its tree. Release 1.1
# kept release 1.0's tree, and the chip is balanced to its means.
CLOCK_MATCH_REFERENCE := flow/clock_match_release_1_0.txt
CLOCK_MATCH_SIZES     := BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CLOCK_MATCH_TOLERANCE_PS := 1
export CLOCK_MATCH_REFERENCE CLOCK_MATCH_SIZES CLOCK_MATCH_TOLERANCE_PS

# DOWNSIZING AFTER THE TREE
# Cells on paths with setup slack above the guard at the slow corner take narrower sizes, and
# functional hold is repaired again.
DOWNSIZE_PATH_PERCENT   := 100
DOWNSIZE_SETUP_GUARD_PS := 20
DOWNSIZE_DONT_USE       := *x1p*_ASAP7* SDF* ICG* DFFHQx4* HB*
export DOWNSIZE_PATH_PERCENT DOWNSIZE_SETUP_GUARD_PS DOWNSIZE_DONT_USE

# LEAF SPLIT
# Registers more than 40 um from their leaf's driver hang on a buffer of their own beside them,
# in groups of 20 um at most, since the builder's clustering let two hclk leaves of run A2 span
# 128 and 84 um, and their far registers saw 73 ps of clock-pin slew at TT (limit 60).
LEAF_SPLIT_DISTANCE_UM := 40
LEAF_SPLIT_GROUP_UM    := 20
LEAF_SPLIT_BUFFER      := BUFx16f_ASAP7_75t_L
export LEAF_SPLIT_DISTANCE_UM LEAF_SPLIT_GROUP_UM LEAF_SPLIT_BUFFER

CTS_STEP_SCRIPTS := flow/leaf_split.py flow/clock_match.tcl $(CLOCK_MATCH_REFERENCE) flow/downsize.tcl
define CTS_STEPS
mv $@ $(BUILD)/4_cts_repaired.odb
$(PYTHON_ODB) flow/leaf_split.py $(BUILD)/4_cts_repaired.odb $(BUILD)/4_cts_split.odb 2>&1 | tee $(LOGS)/4_3_split.log
CLOCK_MATCH_MODE=match $(OPENROAD) -log $(LOGS)/4_3_match.log flow/clock_match.tcl
flow/check_log.sh $(LOGS)/4_3_match.log
$(OPENROAD) -log $(LOGS)/4_4_downsize.log flow/downsize.tcl
flow/check_log.sh $(LOGS)/4_4_downsize.log
endef

# VT RECOVERY AFTER THE ECO STAGE
# LVT logic cells go to RVT where setup at the slow corner keeps the guard. Footprints match,
# so no wire changes. An RVT cell is at most 1.31 times as slow as its LVT twin at SS, so a
# core_clk path with 275 ps of slack keeps 15 ps with every cell swapped (doc/recovery.rst).
RECOVER_SETUP_GUARD_PS := 15
RECOVER_SWAP_SLACK_PS  := 275
# After the swaps, endpoints under 3 ps at SS take faster twins on their worst paths, on cells
# that keep 10 ps of hold at both corners (doc/recovery.rst, Guards).
RECOVER_REPAIR_TARGET_PS := 3
RECOVER_REPAIR_HOLD_PS   := 10
export RECOVER_SETUP_GUARD_PS RECOVER_SWAP_SLACK_PS RECOVER_REPAIR_TARGET_PS RECOVER_REPAIR_HOLD_PS

# CLOCK MEANS AND DOWNSIZING ON THE ROUTED DATABASE
# Before the ECO stage, each clock's mean is brought to release 1.1's final one at the routed
# parasitics by the same two tree levels, and logic is downsized again at those parasitics with
# the guard of the tree stage. The ECO stage starts from that database and routes it again.
# The ECO stage then routes every net among V1 keep-outs over the clock gates' own cuts
# (flow/v1_keepout.py), which come out again after the Vt step: in run A2 two tap-net vias on
# ICGx8DC CLK pins broke the deck's 23 nm corner rule, which the router's LEF lacks.
# Release 1.3 (RECOVERY_CLOCK_MATCH_STEPS = 1) also sizes the levels between the first and the
# last, and then single cells of the last level, where the two levels leave a clock outside
# the tolerance.
ECO_INPUT := 5_2_3_keepout
CLOCK_MATCH_ROUTED_TOLERANCE_PS := 0.5
CLOCK_MATCH_ROUTED_STEPS := $(or $(RECOVERY_CLOCK_MATCH_STEPS),0)
export ECO_INPUT CLOCK_MATCH_ROUTED_TOLERANCE_PS CLOCK_MATCH_ROUTED_STEPS

define ECO_PRE_STEPS
$(OPENROAD) -log $(LOGS)/5_2_1_match.log flow/clock_match_routed.tcl
flow/check_log.sh $(LOGS)/5_2_1_match.log
$(OPENROAD) -log $(LOGS)/5_2_2_downsize.log flow/downsize_routed.tcl
flow/check_log.sh $(LOGS)/5_2_2_downsize.log
$(PYTHON_ODB) flow/v1_keepout.py add $(BUILD)/5_2_2_downsized.odb $(BUILD)/5_2_3_keepout.odb 2>&1 | tee $(LOGS)/5_2_3_keepout.log
endef

# The first repair reads the parasitics of the route before the tree sizes and downsizing
# changed, and run A2 ended it at -21.1 ps of setup at SS once everything was routed again. A
# second repair from the extraction of the first one's full route, which release 1.0's ECO
# stage read, follows, and the Vt recovery takes its database.
# Release 1.3 (RECOVERY_ECO_SLEW_ROUNDS) repairs slew and capacitance again after the second
# repair while a pin is over a limit, from the extraction of its route, and routes only the nets
# whose pins changed (flow/eco_slew.tcl), since in its run K3 the second repair's new nets,
# judged without wires, came out up to 10% over the slew limit.
ECO_SLEW_ROUNDS := $(or $(RECOVERY_ECO_SLEW_ROUNDS),0)
export ECO_SLEW_ROUNDS
define ECO_SLEW_STEPS
mv $@ $(BUILD)/5_3_1_0_eco.odb
$(subst -threads $(THREADS),-threads $(ECO_THREADS),$(OPENROAD)) -log $(LOGS)/5_3_1_slew.log flow/eco_slew.tcl
flow/check_log.sh $(LOGS)/5_3_1_slew.log
endef

ECO_STEP_SCRIPTS := flow/clock_match_routed.tcl tests/clock_means_release_1_1.txt flow/downsize_routed.tcl \
  flow/v1_keepout.py flow/vt_recover.tcl $(if $(filter-out 0,$(ECO_SLEW_ROUNDS)),flow/eco_slew.tcl)

define ECO_STEPS
mv $@ $(BUILD)/5_3_0_eco.odb
mv $(BUILD)/5_3_eco.spef $(BUILD)/5_3_0_eco.spef
cp $(BUILD)/reports/eco_slack.txt $(BUILD)/reports/eco_slack_first.txt
ECO_INPUT=5_3_0_eco ECO_SPEF=5_3_0_eco.spef $(subst -threads $(THREADS),-threads $(ECO_THREADS),$(OPENROAD)) \
  -log $(LOGS)/5_3_eco_second.log flow/eco.tcl
flow/check_log.sh $(LOGS)/5_3_eco_second.log
$(if $(filter-out 0,$(ECO_SLEW_ROUNDS)),$(ECO_SLEW_STEPS),mv $@ $(BUILD)/5_3_1_eco.odb)
$(OPENROAD) -log $(LOGS)/5_3_2_vt.log flow/vt_recover.tcl
flow/check_log.sh $(LOGS)/5_3_2_vt.log
mv $@ $(BUILD)/5_3_2_vt.odb
$(PYTHON_ODB) flow/v1_keepout.py remove $(BUILD)/5_3_2_vt.odb $@ 2>&1 | tee $(LOGS)/5_3_3_keepout.log
endef
