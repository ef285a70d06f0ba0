# ------------------------------------------------------------------
# flow.mk
# Lane and top through global placement
# ------------------------------------------------------------------

# Included by the root Makefile. Each stage starts again only when the
# checksum of its inputs changes, not on a newer time stamp alone.

NUM_CORES  ?= 4
FLOW_BUILD := $(CURDIR)/build/flow
LANE_BUILD := $(FLOW_BUILD)/deint_lane
TOP_BUILD  := $(FLOW_BUILD)/deint_top

# ORFS with its outputs in build/flow/LEVEL
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
         WORK_HOME=$(FLOW_BUILD)/$(1) \
         RESULTS_DIR=$(FLOW_BUILD)/$(1)/results \
         LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
         REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
         OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
         LANE_BUILD=$(FLOW_BUILD)/deint_lane \
         SRAM_LIBS=$(FLOW_BUILD)/kit \
         NUM_CORES=$(NUM_CORES)

# One of the project's own stages in the ORFS environment
stage = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(3)

# A stamp is rewritten only when the checksums of its files change. The
# paths are taken relative to the checkout, so that a stamp does not
# change with the folder that the checkout lies in.
define checksum
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sed 's| $(CURDIR)/| |' > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

KIT_LIB   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM      := RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_LIBS := $(addprefix $(FLOW_BUILD)/kit/$(SRAM)_,slow_1p08V_125C.lib fast_1p32V_m55C.lib typ_1p20V_25C.lib)
LANE_RTL  := rtl/deint_pkg.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/deint_lane.sv
TOP_RTL   := $(sort $(wildcard rtl/*.sv))

.PHONY: lane-synth lane-floorplan lane-place lane-abstract
.PHONY: top-synth top-floorplan top-place
.PHONY: check-floorplan flow-force

flow-force:

# ------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------
lane-synth:     $(LANE_BUILD)/results/1_synth.odb
lane-floorplan: $(LANE_BUILD)/results/2_floorplan.odb
lane-place:     $(LANE_BUILD)/results/3_place.odb $(LANE_BUILD)/reports/3_place.png
lane-abstract:  $(LANE_BUILD)/results/deint_lane.lef

$(LANE_BUILD)/stamps/synth.sha: flow-force
	$(call checksum,$@,$(LANE_RTL) flow/deint_lane/config.mk flow/deint_lane/wideband.sdc \
	  flow/scripts/synth.tcl)

$(LANE_BUILD)/results/1_synth.odb: $(LANE_BUILD)/stamps/synth.sha
	$(call orfs,deint_lane) clean_synth
	$(call orfs,deint_lane) synth
	cp $(LANE_BUILD)/results/1_2_yosys.v $(LANE_BUILD)/results/1_synth.v

$(LANE_BUILD)/stamps/floorplan.sha: $(LANE_BUILD)/results/1_synth.odb flow-force
	$(call checksum,$@,$(LANE_BUILD)/results/1_synth.v flow/deint_lane/config.mk \
	  flow/scripts/floorplan_lane.tcl flow/scripts/gate_test_enable.tcl flow/scripts/make_tracks.tcl \
	  flow/scripts/fastroute.tcl)

$(LANE_BUILD)/results/2_floorplan.odb: $(LANE_BUILD)/stamps/floorplan.sha
	$(call stage,deint_lane,floorplan_lane.tcl,2_floorplan)

$(LANE_BUILD)/stamps/place.sha: $(LANE_BUILD)/results/2_floorplan.odb flow-force
	$(call checksum,$@,$(LANE_BUILD)/results/2_floorplan.odb flow/deint_lane/config.mk \
	  flow/deint_lane/wideband.sdc flow/scripts/place.tcl flow/scripts/scan_stitch.tcl)

$(LANE_BUILD)/results/3_place.odb: $(LANE_BUILD)/stamps/place.sha
	$(call stage,deint_lane,place.tcl,3_place)

$(LANE_BUILD)/reports/3_place.png: $(LANE_BUILD)/results/3_place.odb flow/scripts/report_place.tcl
	$(call stage,deint_lane,report_place.tcl,3_report)

# One session a corner, since with several corners loaded every view
# gets the slow corner's clock-to-output. The slow session writes the LEF,
# last, so that the LEF stands for a complete set of views.
$(LANE_BUILD)/stamps/abstract.sha: $(LANE_BUILD)/results/3_place.odb flow-force
	$(call checksum,$@,$(LANE_BUILD)/results/3_place.odb flow/scripts/abstract.tcl)

$(LANE_BUILD)/results/deint_lane.lef: $(LANE_BUILD)/stamps/abstract.sha
	$(call stage,deint_lane,abstract.tcl,abstract_typ) CORNERS=typ
	$(call stage,deint_lane,abstract.tcl,abstract_fast) CORNERS=fast
	$(call stage,deint_lane,abstract.tcl,abstract_slow) CORNERS=slow

# ------------------------------------------------------------------
# Lane back end
# ------------------------------------------------------------------
.PHONY: lane-cts lane-route lane-patch lane-final lane-gds lane-views

LANE_SPEF := $(addprefix $(LANE_BUILD)/results/6_final_,slow.spef typ.spef fast.spef)

lane-cts:   $(LANE_BUILD)/results/4_cts.odb
lane-route: $(LANE_BUILD)/results/5_route.odb
lane-patch: $(LANE_BUILD)/results/5_patch.odb
lane-final: $(LANE_BUILD)/results/6_final.odb
lane-gds:   $(LANE_BUILD)/results/6_final.gds
lane-views: $(LANE_BUILD)/stamps/views.done

$(LANE_BUILD)/stamps/cts.sha: $(LANE_BUILD)/results/3_place.odb flow-force
	$(call checksum,$@,$(LANE_BUILD)/results/3_place.odb flow/deint_lane/config.mk \
	  flow/deint_lane/wideband.sdc flow/scripts/cts.tcl flow/scripts/corner_rc.tcl \
	  flow/scripts/cts_balance.tcl)

# The tree stage's own steps are given here rather than in config.mk,
# which the synthesis checksum holds.
$(LANE_BUILD)/results/4_cts.odb: $(LANE_BUILD)/stamps/cts.sha
	$(call stage,deint_lane,cts.tcl,4_cts) POST_CTS_TCL=$(CURDIR)/flow/scripts/cts_balance.tcl

$(LANE_BUILD)/stamps/route.sha: $(LANE_BUILD)/results/4_cts.odb flow-force
	$(call checksum,$@,$(LANE_BUILD)/results/4_cts.odb flow/deint_lane/config.mk \
	  flow/deint_lane/wideband.sdc flow/scripts/route.tcl flow/scripts/corner_rc.tcl \
	  flow/scripts/fastroute.tcl)

$(LANE_BUILD)/results/5_route.odb: $(LANE_BUILD)/stamps/route.sha
	$(call stage,deint_lane,route.tcl,5_route)

# Timing repair on the routed lane's extracted parasitics, with only the
# changed nets routed again (flow/scripts/eco_timing_patch.tcl, as the
# top's first patch), then its antennas. The route stage's repair ended
# at -0.461 ns on the global route's estimate in run 99, and the
# extracted lane missed setup by 0.056 ns at a sg13g2_o21ai_1 driving
# 0.088 pF into the demapper's stage1_a registers.
$(LANE_BUILD)/stamps/patch.sha: $(LANE_BUILD)/results/5_route.odb flow-force
	$(call checksum,$@,$(LANE_BUILD)/results/5_route.odb flow/deint_lane/config.mk \
	  flow/deint_lane/wideband.sdc flow/scripts/eco_extract.tcl flow/scripts/eco_timing_patch.tcl \
	  flow/scripts/corner_rc.tcl flow/scripts/fastroute.tcl flow/scripts/eco_route.tcl)

$(LANE_BUILD)/results/5_patch.odb: $(LANE_BUILD)/stamps/patch.sha
	$(call stage,deint_lane,eco_extract.tcl,5_patch_extract) ECO_SOURCE=5_route
	$(call stage,deint_lane,eco_timing_patch.tcl,5_patch_route) ECO_SOURCE=5_route ECO_TARGET=5_patch \
	  ECO_SETUP_MARGIN=0.1 ECO_ROUTE_END_ITERATION=24
	$(call stage,deint_lane,eco_route.tcl,5_patch) ECO_SOURCE=5_patch_route ECO_TARGET=5_patch \
	  ECO_ROUNDS=3 ECO_ROUTE_END_ITERATION=10

$(LANE_BUILD)/stamps/final.sha: $(LANE_BUILD)/results/5_patch.odb flow-force
	$(call checksum,$@,$(LANE_BUILD)/results/5_patch.odb flow/deint_lane/config.mk \
	  flow/deint_lane/wideband.sdc flow/scripts/finish.tcl)

# The final database is written ahead of extraction, so a stage that
# fails after it must not leave it behind as up to date.
$(LANE_BUILD)/results/6_final.odb: $(LANE_BUILD)/stamps/final.sha
	$(call stage,deint_lane,finish.tcl,6_final) FINAL_SOURCE=5_patch || { rm -f $@; exit 1; }

# ORFS's KLayout merge of the final DEF with the kit's cell layouts
$(LANE_BUILD)/stamps/gds.sha: $(LANE_BUILD)/results/6_final.odb flow-force
	$(call checksum,$@,$(LANE_BUILD)/results/6_final.def)

$(LANE_BUILD)/results/6_final.gds: $(LANE_BUILD)/stamps/gds.sha
	$(call orfs,deint_lane) do-gds

# Views of the routed lane, one session a corner as for the placed lane
$(LANE_BUILD)/stamps/views.sha: $(LANE_BUILD)/results/6_final.odb flow-force
	$(call checksum,$@,$(LANE_BUILD)/results/6_final.odb $(LANE_SPEF) \
	  flow/deint_lane/wideband.sdc flow/scripts/abstract.tcl)

$(LANE_BUILD)/stamps/views.done: $(LANE_BUILD)/stamps/views.sha
	$(call stage,deint_lane,abstract.tcl,views_typ) CORNERS=typ ABSTRACT_SOURCE=6_final
	$(call stage,deint_lane,abstract.tcl,views_fast) CORNERS=fast ABSTRACT_SOURCE=6_final
	$(call stage,deint_lane,abstract.tcl,views_slow) CORNERS=slow ABSTRACT_SOURCE=6_final
	touch $@

# Range of clk_dp's high phase change inside the routed lane, which the
# top's mode pass reads (flow/scripts/lane_phase.tcl)
LANE_PHASE := $(LANE_BUILD)/views/deint_lane_phase.txt

$(LANE_BUILD)/stamps/phase.sha: $(LANE_BUILD)/results/6_final.odb flow-force
	$(call checksum,$@,$(LANE_BUILD)/results/6_final.odb $(LANE_BUILD)/results/6_final_slow.spef \
	  flow/deint_lane/wideband.sdc flow/scripts/lane_phase.tcl)

$(LANE_PHASE): $(LANE_BUILD)/stamps/phase.sha
	$(call stage,deint_lane,lane_phase.tcl,views_phase) CORNERS=slow

# Picture of the routed lane for runs/
$(LANE_BUILD)/reports/6_final.png: $(LANE_BUILD)/results/6_final.odb flow/scripts/picture.tcl
	$(call stage,deint_lane,picture.tcl,6_picture)

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------
# The bank's views state the A_DOUT load limit in farads in a library
# that counts in picofarads. The copies read it as 0.064 pF.
$(FLOW_BUILD)/kit/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

top-synth:     $(TOP_BUILD)/results/1_synth.odb
top-floorplan: $(TOP_BUILD)/results/2_floorplan.odb
top-place:     $(TOP_BUILD)/results/3_place.odb $(TOP_BUILD)/reports/3_place.png

$(TOP_BUILD)/stamps/synth.sha: $(SRAM_LIBS) flow-force
	$(call checksum,$@,$(TOP_RTL) $(SRAM_LIBS) flow/deint_top/config.mk flow/deint_top/flow.sdc flow/deint_top/wideband.sdc flow/deint_top/test_controls.sdc \
	  flow/scripts/synth.tcl)

$(TOP_BUILD)/results/1_synth.odb: $(TOP_BUILD)/stamps/synth.sha
	$(call orfs,deint_top) clean_synth
	$(call orfs,deint_top) synth
	cp $(TOP_BUILD)/results/1_2_yosys.v $(TOP_BUILD)/results/1_synth.v

# The top is built against the routed lane's LEF and views, which the
# views stage writes last.
$(TOP_BUILD)/stamps/floorplan.sha: $(TOP_BUILD)/results/1_synth.odb $(LANE_BUILD)/stamps/views.done flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/1_synth.v $(LANE_BUILD)/results/deint_lane.lef \
	  flow/deint_top/config.mk flow/scripts/floorplan_top.tcl flow/scripts/gate_test_enable.tcl \
	  flow/scripts/make_tracks.tcl \
	  flow/scripts/fastroute.tcl)

$(TOP_BUILD)/results/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sha
	$(call stage,deint_top,floorplan_top.tcl,2_floorplan)

$(TOP_BUILD)/stamps/place.sha: $(TOP_BUILD)/results/2_floorplan.odb $(LANE_BUILD)/stamps/views.done flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/2_floorplan.odb $(wildcard $(LANE_BUILD)/views/*.lib) $(SRAM_LIBS) \
	  flow/deint_top/config.mk flow/deint_top/flow.sdc flow/deint_top/wideband.sdc flow/deint_top/test_controls.sdc flow/scripts/place.tcl \
	  flow/scripts/place_units.tcl flow/scripts/scan_stitch.tcl)

# Buffers kept from the early timing-driven rounds stayed behind when the
# units were moved and pulled nets across the macro rows (run 22).
$(TOP_BUILD)/results/3_place.odb: $(TOP_BUILD)/stamps/place.sha
	$(call stage,deint_top,place.tcl,3_place) GPL_KEEP_RESIZE_BELOW_OVERFLOW=0

$(TOP_BUILD)/reports/3_place.png: $(TOP_BUILD)/results/3_place.odb flow/scripts/report_place.tcl
	$(call stage,deint_top,report_place.tcl,3_report)

# ------------------------------------------------------------------
# Top back end
# ------------------------------------------------------------------
# The top's clock tree, routing and finish use the lane's stage scripts
# with the top's settings, against the routed lane's views.
.PHONY: top-cts top-route top-eco top-timing-repair top-timing top-patch top-reroute top-patch2 top-clock top-late top-late2 top-patch3 top-patch4 top-patch5 top-patch6 top-patch7 top-modes
.PHONY: top-final top-gds handoff

TOP_SPEF := $(addprefix $(TOP_BUILD)/results/6_final_,slow.spef typ.spef fast.spef)

top-cts:   $(TOP_BUILD)/results/4_cts.odb
top-route: $(TOP_BUILD)/results/5_route.odb
top-eco:   $(TOP_BUILD)/results/5_eco.odb
top-timing: $(TOP_BUILD)/results/5_timing.odb
top-timing-repair: $(TOP_BUILD)/results/5_timing_repair.odb
top-patch: $(TOP_BUILD)/results/5_patch.odb
top-reroute: $(TOP_BUILD)/results/5_reroute_route.odb
top-patch2: $(TOP_BUILD)/results/5_patch2.odb
top-clock: $(TOP_BUILD)/results/5_clock_route.odb
top-late: $(TOP_BUILD)/results/5_late_route.odb
top-late2: $(TOP_BUILD)/results/5_late2_route.odb
top-patch3: $(TOP_BUILD)/results/5_patch3.odb
top-patch4: $(TOP_BUILD)/results/5_patch4.odb
top-patch5: $(TOP_BUILD)/results/5_patch5.odb
top-patch6: $(TOP_BUILD)/results/5_patch6.odb
top-patch7: $(TOP_BUILD)/results/5_patch7.odb
top-modes:  $(TOP_BUILD)/results/5_modes.odb
top-final: $(TOP_BUILD)/results/6_final.odb
top-gds:   $(TOP_BUILD)/results/6_final.gds

$(TOP_BUILD)/stamps/cts.sha: $(TOP_BUILD)/results/3_place.odb $(LANE_BUILD)/stamps/views.done flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/3_place.odb $(wildcard $(LANE_BUILD)/views/*.lib) \
	  flow/deint_top/config.mk flow/deint_top/flow.sdc flow/deint_top/wideband.sdc flow/deint_top/test_controls.sdc flow/scripts/cts.tcl \
	  flow/scripts/cts_top.tcl flow/scripts/cts_taps.tcl)

# The leaf delays of cts_balance.tcl made the top's tree worse (run 25),
# so the top builds its root, lane branch and trunk by hand and evens out
# the trunk's taps.
# Below the taps the builder's stock 100 um between buffers put four
# levels of sg13g2_buf_8 ahead of six clock gates (run 32), so the top's
# subtrees take 200 um.
$(TOP_BUILD)/results/4_cts.odb: $(TOP_BUILD)/stamps/cts.sha
	$(call stage,deint_top,cts.tcl,4_cts) PRE_CTS_TCL=$(CURDIR)/flow/scripts/cts_top.tcl \
	  POST_CTS_TCL=$(CURDIR)/flow/scripts/cts_taps.tcl CTS_BUF_DISTANCE=200

$(TOP_BUILD)/stamps/route.sha: $(TOP_BUILD)/results/4_cts.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/4_cts.odb flow/deint_top/config.mk \
	  flow/deint_top/flow.sdc flow/deint_top/wideband.sdc flow/deint_top/test_controls.sdc flow/scripts/route.tcl flow/scripts/fastroute_top.tcl \
	  flow/scripts/route_top.tcl)

# Up to 24 detailed-route rounds and no antenna round after them. The
# route stage takes its own layer adjustments (flow/scripts/fastroute_top.tcl).
# The global route stops after ten rip-up rounds, because the later rounds
# remove the last overflow by millimetre detours (run 62: -1.74 ns after
# ten rounds, -9.37 ns after 30). Antennas are repaired ahead of the timing
# repairs, and the repairs run twice, since legalizing some 2,400 hold
# buffers moves cells and their nets are routed again (run 64).
$(TOP_BUILD)/results/5_route.odb: $(TOP_BUILD)/stamps/route.sha
	$(call stage,deint_top,route.tcl,5_route) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/route_top.tcl \
	  FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl ROUTE_CONGESTION_ITERATIONS=10 \
	  ROUTE_ANTENNAS_FIRST=1 ROUTE_REPAIR_ROUNDS=2 \
	  DETAILED_ROUTE_END_ITERATION=24 MAX_REPAIR_ANTENNAS_ITER_DRT=0

# ECO on the routed database: antennas against the detailed wires and
# the router's last markers (flow/scripts/eco_route.tcl)
$(TOP_BUILD)/stamps/eco.sha: $(TOP_BUILD)/results/5_route.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_route.odb flow/deint_top/config.mk \
	  flow/scripts/eco_route.tcl)

$(TOP_BUILD)/results/5_eco.odb: $(TOP_BUILD)/stamps/eco.sha
	$(call stage,deint_top,eco_route.tcl,5_eco) ECO_ROUNDS=3 ECO_ROUTE_END_ITERATION=10

# Timing ECO on the routed database: slew, capacitance, setup and hold
# repaired on the extracted parasitics (flow/scripts/eco_timing.tcl),
# then the whole top routed again from a new global route
# (flow/scripts/eco_timing_route.tcl). Extraction runs in a session of its
# own, and the final stage reads its database (run 81,
# runs/top_timing_eco.rst).
$(TOP_BUILD)/stamps/timing_repair.sha: $(TOP_BUILD)/results/5_eco.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_eco.odb flow/deint_top/config.mk \
	  flow/deint_top/flow.sdc flow/deint_top/wideband.sdc flow/deint_top/test_controls.sdc \
	  flow/scripts/eco_extract.tcl flow/scripts/eco_timing.tcl flow/scripts/corner_rc.tcl \
	  flow/scripts/fastroute_top.tcl)

$(TOP_BUILD)/results/5_timing_repair.odb: $(TOP_BUILD)/stamps/timing_repair.sha
	$(call stage,deint_top,eco_extract.tcl,5_timing_extract)
	$(call stage,deint_top,eco_timing.tcl,5_timing_repair) FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl \
	  ECO_SLEW_MARGIN=5 ECO_CAP_MARGIN=5 ECO_SETUP_MARGIN=0.05

$(TOP_BUILD)/stamps/timing_route.sha: $(TOP_BUILD)/results/5_timing_repair.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_timing_repair.odb flow/deint_top/config.mk \
	  flow/scripts/eco_timing_route.tcl flow/scripts/fastroute_top.tcl)

$(TOP_BUILD)/results/5_timing_route.odb: $(TOP_BUILD)/stamps/timing_route.sha
	$(call stage,deint_top,eco_timing_route.tcl,5_timing_route) FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl \
	  ECO_CONGESTION_ITERATIONS=10 ECO_ROUTE_END_ITERATION=24

# Antennas of the new route, as after the route stage
$(TOP_BUILD)/stamps/timing.sha: $(TOP_BUILD)/results/5_timing_route.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_timing_route.odb flow/deint_top/config.mk \
	  flow/scripts/eco_route.tcl)

$(TOP_BUILD)/results/5_timing.odb: $(TOP_BUILD)/stamps/timing.sha
	$(call stage,deint_top,eco_route.tcl,5_timing) ECO_SOURCE=5_timing_route ECO_TARGET=5_timing \
	  ECO_ROUNDS=3 ECO_ROUTE_END_ITERATION=10

# Second timing repair on the timing ECO's route, with only the changed
# nets routed again (flow/scripts/eco_timing_patch.tcl)
$(TOP_BUILD)/stamps/patch.sha: $(TOP_BUILD)/results/5_timing.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_timing.odb flow/deint_top/config.mk \
	  flow/deint_top/flow.sdc flow/deint_top/wideband.sdc flow/deint_top/test_controls.sdc \
	  flow/scripts/eco_extract.tcl flow/scripts/eco_timing_patch.tcl flow/scripts/corner_rc.tcl \
	  flow/scripts/fastroute_top.tcl flow/scripts/eco_route.tcl)

$(TOP_BUILD)/results/5_patch.odb: $(TOP_BUILD)/stamps/patch.sha
	$(call stage,deint_top,eco_extract.tcl,5_patch_extract) ECO_SOURCE=5_timing
	$(call stage,deint_top,eco_timing_patch.tcl,5_patch_route) FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl \
	  ECO_SETUP_MARGIN=0.1 ECO_ROUTE_END_ITERATION=24
	$(call stage,deint_top,eco_route.tcl,5_patch) ECO_SOURCE=5_patch_route ECO_TARGET=5_patch \
	  ECO_ROUNDS=3 ECO_ROUTE_END_ITERATION=10

# The nets that the first patch's router took far round, and those of its
# markers, are routed again alone (ECO_REPAIR=0), and a second patch then
# repairs on that route's extracted parasitics (runs/top_patch_eco.rst).
PATCH_INPUTS = flow/deint_top/config.mk flow/deint_top/flow.sdc flow/deint_top/wideband.sdc \
  flow/deint_top/test_controls.sdc flow/scripts/eco_extract.tcl flow/scripts/eco_timing_patch.tcl \
  flow/scripts/corner_rc.tcl flow/scripts/fastroute_top.tcl

$(TOP_BUILD)/stamps/reroute.sha: $(TOP_BUILD)/results/5_patch.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_patch.odb $(PATCH_INPUTS))

$(TOP_BUILD)/results/5_reroute_route.odb: $(TOP_BUILD)/stamps/reroute.sha
	$(call stage,deint_top,eco_extract.tcl,5_reroute_extract) ECO_SOURCE=5_patch
	$(call stage,deint_top,eco_timing_patch.tcl,5_reroute_route) FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl \
	  ECO_SOURCE=5_patch ECO_TARGET=5_reroute ECO_REPAIR=0 ECO_SETUP_MARGIN=0.1 ECO_ROUTE_END_ITERATION=24

$(TOP_BUILD)/stamps/patch2.sha: $(TOP_BUILD)/results/5_reroute_route.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_reroute_route.odb $(PATCH_INPUTS) flow/scripts/eco_route.tcl)

$(TOP_BUILD)/results/5_patch2.odb: $(TOP_BUILD)/stamps/patch2.sha
	$(call stage,deint_top,eco_extract.tcl,5_patch2_extract) ECO_SOURCE=5_reroute_route
	$(call stage,deint_top,eco_timing_patch.tcl,5_patch2_route) FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl \
	  ECO_SOURCE=5_reroute_route ECO_TARGET=5_patch2 ECO_SETUP_MARGIN=0.1 ECO_ROUTE_END_ITERATION=24
	$(call stage,deint_top,eco_route.tcl,5_patch2) ECO_SOURCE=5_patch2_route ECO_TARGET=5_patch2 \
	  ECO_ROUNDS=3 ECO_ROUTE_END_ITERATION=10

# Clock passes on the second patch's route (ECO_CLOCK=1), each judged on
# the extraction of the route before it: the tree buffers ahead of slow
# clock pins are sized up and their nets routed again on Metal4 and
# Metal5; the far loads of leaf nets still over the slew figure get a
# buffer of their own and the paths of late groups are made faster; the
# paths still late on that route are made faster once more. A third
# patch then repairs setup, hold, slew and capacitance on the last route
# (runs/top_clock_eco.rst).
#
# The split takes clock pins over 0.19 ns at the slow corner, which
# stands for the sign-off check's 150 ps at the typical one (run 85: the
# reorderer leaf net that held the typical corner's worst pin, 282.73 ps,
# read 0.377 ns at the slow corner).
$(TOP_BUILD)/stamps/clock.sha: $(TOP_BUILD)/results/5_patch2.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_patch2.odb $(PATCH_INPUTS))

$(TOP_BUILD)/results/5_clock_route.odb: $(TOP_BUILD)/stamps/clock.sha
	$(call stage,deint_top,eco_extract.tcl,5_clock_extract) ECO_SOURCE=5_patch2
	$(call stage,deint_top,eco_timing_patch.tcl,5_clock_route) FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl \
	  ECO_SOURCE=5_patch2 ECO_TARGET=5_clock ECO_REPAIR=0 ECO_CLOCK=1 ECO_CLOCK_STEPS=size \
	  ECO_CLOCK_SLEW=0.22 ECO_CLOCK_LAYERS=Metal4-Metal5 $(CLOCK_PASS_ARGS)

$(TOP_BUILD)/stamps/late.sha: $(TOP_BUILD)/results/5_clock_route.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_clock_route.odb $(PATCH_INPUTS))

$(TOP_BUILD)/results/5_late_route.odb: $(TOP_BUILD)/stamps/late.sha
	$(call stage,deint_top,eco_extract.tcl,5_late_extract) ECO_SOURCE=5_clock_route
	$(call stage,deint_top,eco_timing_patch.tcl,5_late_route) FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl \
	  ECO_SOURCE=5_clock_route ECO_TARGET=5_late ECO_REPAIR=0 ECO_CLOCK=1 "ECO_CLOCK_STEPS=split delay" \
	  ECO_CLOCK_SLEW=0.19 $(CLOCK_PASS_ARGS)

$(TOP_BUILD)/stamps/late2.sha: $(TOP_BUILD)/results/5_late_route.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_late_route.odb $(PATCH_INPUTS))

$(TOP_BUILD)/results/5_late2_route.odb: $(TOP_BUILD)/stamps/late2.sha
	$(call stage,deint_top,eco_extract.tcl,5_late2_extract) ECO_SOURCE=5_late_route
	$(call stage,deint_top,eco_timing_patch.tcl,5_late2_route) FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl \
	  ECO_SOURCE=5_late_route ECO_TARGET=5_late2 ECO_REPAIR=0 ECO_CLOCK=1 ECO_CLOCK_STEPS=delay \
	  ECO_CLOCK_SLEW=0.19 $(CLOCK_PASS_ARGS)

CLOCK_PASS_ARGS = ECO_CLOCK_LATEST=5.0 ECO_CLOCK_SKEW=0.65 ECO_SETUP_MARGIN=0.1 ECO_ROUTE_END_ITERATION=24

$(TOP_BUILD)/stamps/patch3.sha: $(TOP_BUILD)/results/5_late2_route.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_late2_route.odb $(PATCH_INPUTS) flow/scripts/eco_route.tcl)

$(TOP_BUILD)/results/5_patch3.odb: $(TOP_BUILD)/stamps/patch3.sha
	$(call stage,deint_top,eco_extract.tcl,5_patch3_extract) ECO_SOURCE=5_late2_route
	$(call stage,deint_top,eco_timing_patch.tcl,5_patch3_route) FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl \
	  ECO_SOURCE=5_late2_route ECO_TARGET=5_patch3 ECO_SETUP_MARGIN=0.1 ECO_ROUTE_END_ITERATION=24
	$(call stage,deint_top,eco_route.tcl,5_patch3) ECO_SOURCE=5_patch3_route ECO_TARGET=5_patch3 \
	  ECO_ROUNDS=3 ECO_ROUTE_END_ITERATION=10

# A fourth patch on the third one's route takes the hold and capacitance
# misses that its route brought, with loads within 4% of a limit taken as
# over it (run 88: 15 hold endpoints to -0.052 ns at the fast corner and
# two loads at 305 fF after the third patch's route, from +0.050 ns and
# none on its estimate). The hold margin stays at 0.05 ns: at 0.1 ns the
# third patch put its hold buffers into the page allocator's full window,
# where the router stalled at 72 markers (run 90).
$(TOP_BUILD)/stamps/patch4.sha: $(TOP_BUILD)/results/5_patch3.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_patch3.odb $(PATCH_INPUTS) flow/scripts/eco_route.tcl)

$(TOP_BUILD)/results/5_patch4.odb: $(TOP_BUILD)/stamps/patch4.sha
	$(call stage,deint_top,eco_extract.tcl,5_patch4_extract) ECO_SOURCE=5_patch3
	$(call stage,deint_top,eco_timing_patch.tcl,5_patch4_route) FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl \
	  ECO_SOURCE=5_patch3 ECO_TARGET=5_patch4 ECO_SETUP_MARGIN=0.1 ECO_CAP_MARGIN=4 \
	  ECO_ROUTE_END_ITERATION=24
	$(call stage,deint_top,eco_route.tcl,5_patch4) ECO_SOURCE=5_patch4_route ECO_TARGET=5_patch4 \
	  ECO_ROUNDS=3 ECO_ROUTE_END_ITERATION=10

# The fourth patch's detoured nets that are over a slew or capacitance
# limit are routed again from new guides, with no repair (run 93: a
# write select net of 1 mm span in 668 fF after its resized driver was
# legalized in the page allocator's window).
$(TOP_BUILD)/stamps/patch5.sha: $(TOP_BUILD)/results/5_patch4.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_patch4.odb $(PATCH_INPUTS) flow/scripts/eco_route.tcl)

$(TOP_BUILD)/results/5_patch5.odb: $(TOP_BUILD)/stamps/patch5.sha
	$(call stage,deint_top,eco_extract.tcl,5_patch5_extract) ECO_SOURCE=5_patch4
	$(call stage,deint_top,eco_timing_patch.tcl,5_patch5_route) FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl \
	  ECO_SOURCE=5_patch4 ECO_TARGET=5_patch5 ECO_REPAIR=0 ECO_REROUTE=limits ECO_SETUP_MARGIN=0.1 \
	  ECO_ROUTE_END_ITERATION=24
	$(call stage,deint_top,eco_route.tcl,5_patch5) ECO_SOURCE=5_patch5_route ECO_TARGET=5_patch5 \
	  ECO_ROUNDS=3 ECO_ROUTE_END_ITERATION=10

# Sixth pass: the drivers over a slew or capacitance limit on the fifth
# pass's route are sized up without a timing repair, and their nets
# routed alone (run 94: net51509 at 668.8 fF on a sg13g2_buf_2).
$(TOP_BUILD)/stamps/patch6.sha: $(TOP_BUILD)/results/5_patch5.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_patch5.odb $(PATCH_INPUTS) flow/scripts/eco_route.tcl)

$(TOP_BUILD)/results/5_patch6.odb: $(TOP_BUILD)/stamps/patch6.sha
	$(call stage,deint_top,eco_extract.tcl,5_patch6_extract) ECO_SOURCE=5_patch5
	$(call stage,deint_top,eco_timing_patch.tcl,5_patch6_route) FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl \
	  ECO_SOURCE=5_patch5 ECO_TARGET=5_patch6 ECO_REPAIR=limits ECO_SETUP_MARGIN=0.1 \
	  ECO_ROUTE_END_ITERATION=24
	$(call stage,deint_top,eco_route.tcl,5_patch6) ECO_SOURCE=5_patch6_route ECO_TARGET=5_patch6 \
	  ECO_ROUNDS=3 ECO_ROUTE_END_ITERATION=10

# Seventh pass: a setup and hold repair on the sixth pass's extraction.
# The margin is 0.2 ns because the fourth pass's route took up to 0.18 ns
# back from its repair's estimate on the SRAM data nets over the macro
# rows (run 98: +0.102 ns estimated, -0.082 ns at A_DIN[31] of bank q4_k3
# after the route).
$(TOP_BUILD)/stamps/patch7.sha: $(TOP_BUILD)/results/5_patch6.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_patch6.odb $(PATCH_INPUTS) flow/scripts/eco_route.tcl)

$(TOP_BUILD)/results/5_patch7.odb: $(TOP_BUILD)/stamps/patch7.sha
	$(call stage,deint_top,eco_extract.tcl,5_patch7_extract) ECO_SOURCE=5_patch6
	$(call stage,deint_top,eco_timing_patch.tcl,5_patch7_route) FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl \
	  ECO_SOURCE=5_patch6 ECO_TARGET=5_patch7 ECO_SETUP_MARGIN=0.2 ECO_CAP_MARGIN=4 \
	  ECO_ROUTE_END_ITERATION=24
	$(call stage,deint_top,eco_route.tcl,5_patch7) ECO_SOURCE=5_patch7_route ECO_TARGET=5_patch7 \
	  ECO_ROUNDS=3 ECO_ROUTE_END_ITERATION=10

# Mode pass: one repair session for each sign-off mode on the seventh
# pass's extraction (flow/scripts/eco_modes.tcl), wideband, narrowband
# and shift in turn on one database, then wideband and narrowband are
# checked again without edits, and the nets that any session changed
# are routed and their antennas repaired. The passes before it repair
# with the flow's constraints, which time wideband alone.
MODE_INPUTS = $(PATCH_INPUTS) flow/deint_top/functional_case.sdc flow/deint_top/narrowband.sdc \
  flow/deint_top/shift.sdc flow/scripts/eco_modes.tcl flow/scripts/eco_route.tcl $(LANE_PHASE)
MODE_ARGS = FASTROUTE_TCL=$(CURDIR)/flow/scripts/fastroute_top.tcl ECO_EXTRACTION=5_patch7 \
  ECO_SETUP_MARGIN=0.1 ECO_SKEW_TARGET=0.15 ECO_CAP_MARGIN=2 ECO_REMOVAL_MARGIN=0.15 \
  ECO_FORWARD_EARLIER=0.349 LANE_PHASE_FILE=$(LANE_PHASE)

$(TOP_BUILD)/stamps/modes.sha: $(TOP_BUILD)/results/5_patch7.odb $(LANE_PHASE) flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_patch7.odb $(MODE_INPUTS))

$(TOP_BUILD)/results/5_modes.odb: $(TOP_BUILD)/stamps/modes.sha
	$(call stage,deint_top,eco_extract.tcl,5_modes_extract) ECO_SOURCE=5_patch7
	$(call stage,deint_top,eco_modes.tcl,5_modes_wideband) $(MODE_ARGS) ECO_MODE=wideband \
	  ECO_SOURCE=5_patch7 ECO_TARGET=5_modes_wideband
	$(call stage,deint_top,eco_modes.tcl,5_modes_narrowband) $(MODE_ARGS) ECO_MODE=narrowband \
	  ECO_SOURCE=5_modes_wideband ECO_TARGET=5_modes_narrowband
	$(call stage,deint_top,eco_modes.tcl,5_modes_shift) $(MODE_ARGS) ECO_MODE=shift \
	  ECO_SOURCE=5_modes_narrowband ECO_TARGET=5_modes_shift
	$(call stage,deint_top,eco_modes.tcl,5_modes_check) $(MODE_ARGS) ECO_MODE=wideband ECO_REPAIR=0 \
	  ECO_SOURCE=5_modes_shift ECO_TARGET=5_modes_check
	$(call stage,deint_top,eco_modes.tcl,5_modes_route) $(MODE_ARGS) ECO_MODE=narrowband ECO_REPAIR=0 ECO_ROUTE=1 \
	  ECO_SOURCE=5_modes_check ECO_TARGET=5_modes ECO_ROUTE_END_ITERATION=24
	$(call stage,deint_top,eco_route.tcl,5_modes) ECO_SOURCE=5_modes_route ECO_TARGET=5_modes \
	  ECO_ROUNDS=3 ECO_ROUTE_END_ITERATION=10

$(TOP_BUILD)/stamps/final.sha: $(TOP_BUILD)/results/5_modes.odb flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/5_modes.odb flow/deint_top/config.mk \
	  flow/deint_top/flow.sdc flow/deint_top/wideband.sdc flow/deint_top/test_controls.sdc flow/scripts/finish.tcl)

$(TOP_BUILD)/results/6_final.odb: $(TOP_BUILD)/stamps/final.sha
	$(call stage,deint_top,finish.tcl,6_final) FINAL_SOURCE=5_modes || { rm -f $@; exit 1; }

# Picture of the routed top for runs/
$(TOP_BUILD)/reports/6_final.png: $(TOP_BUILD)/results/6_final.odb flow/scripts/picture.tcl
	$(call stage,deint_top,picture.tcl,6_picture)

# Picture of the route stage's database, before the ECO stages
$(TOP_BUILD)/reports/5_route.png: $(TOP_BUILD)/results/5_route.odb flow/scripts/picture.tcl
	$(call stage,deint_top,picture.tcl,5_picture) PICTURE_SOURCE=5_route

$(TOP_BUILD)/stamps/gds.sha: $(TOP_BUILD)/results/6_final.odb $(LANE_BUILD)/results/6_final.gds flow-force
	$(call checksum,$@,$(TOP_BUILD)/results/6_final.def $(LANE_BUILD)/results/6_final.gds)

$(TOP_BUILD)/results/6_final.gds: $(TOP_BUILD)/stamps/gds.sha
	$(call orfs,deint_top) do-gds

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
# The top's GDS holds the lanes. Its Liberty views and LEF are written
# from the final database, one session a corner, and each mode's
# constraints with the port budgets as numbers. The source SDC files,
# which give the reason for every exception, go with them.
HANDOFF := $(abspath $(BUILD))/handoff

handoff: $(TOP_BUILD)/results/6_final.gds $(LANE_BUILD)/stamps/views.done
	rm -rf $(HANDOFF)/deint_top $(HANDOFF)/deint_lane
	mkdir -p $(HANDOFF)/deint_top/sdc $(HANDOFF)/deint_lane/sdc
	$(call stage,deint_top,handoff.tcl,handoff_slow) CORNERS=slow HANDOFF_DIR=$(HANDOFF)/deint_top
	$(call stage,deint_top,handoff.tcl,handoff_typ) CORNERS=typ HANDOFF_DIR=$(HANDOFF)/deint_top
	$(call stage,deint_top,handoff.tcl,handoff_fast) CORNERS=fast HANDOFF_DIR=$(HANDOFF)/deint_top
	$(call stage,deint_top,handoff.tcl,handoff_narrowband) CORNERS=slow HANDOFF_MODE=narrowband \
	  HANDOFF_DIR=$(HANDOFF)/deint_top
	$(call stage,deint_top,handoff.tcl,handoff_shift) CORNERS=slow HANDOFF_MODE=shift \
	  HANDOFF_DIR=$(HANDOFF)/deint_top
	cp $(TOP_BUILD)/results/6_final.gds $(HANDOFF)/deint_top/deint_top.gds
	cp $(TOP_BUILD)/results/6_final.v $(HANDOFF)/deint_top/deint_top.v
	for corner in slow typ fast; do \
	  cp $(TOP_BUILD)/results/6_final_$$corner.spef $(HANDOFF)/deint_top/deint_top_$$corner.spef; \
	  cp $(LANE_BUILD)/results/6_final_$$corner.spef $(HANDOFF)/deint_lane/deint_lane_$$corner.spef; \
	  cp $(LANE_BUILD)/views/deint_lane_$$corner.lib $(HANDOFF)/deint_lane/; \
	done
	cp flow/deint_top/*.sdc $(HANDOFF)/deint_top/sdc/
	cp flow/deint_lane/*.sdc $(HANDOFF)/deint_lane/sdc/
	cp $(LANE_BUILD)/results/6_final.gds $(HANDOFF)/deint_lane/deint_lane.gds
	cp $(LANE_BUILD)/results/6_final.v $(HANDOFF)/deint_lane/deint_lane.v
	cp $(LANE_BUILD)/results/deint_lane.lef $(HANDOFF)/deint_lane/deint_lane.lef
	cd $(HANDOFF) && find deint_top deint_lane -type f | sort | xargs sha256sum > manifest.sha256

# ------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------
check-floorplan: $(LANE_BUILD)/results/3_place.odb $(TOP_BUILD)/results/3_place.odb
	$(call orfs,deint_lane) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	$(call orfs,deint_top) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
