# ============================================================================
# Makefile : flow, checks and views of ksch
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base

# Every stage runs at this thread count whatever the machine has, so that a
# run repeats on any machine. The count is one of the stage keys' settings,
# and NUM_CORES is not read. Yosys runs with one thread, and the netlist steps
# of synthesis run in a Yosys of their own (flow/synth_netlist.tcl).
FLOW_THREADS := 12
export YOSYS_MAX_THREADS := 1

# Buffer entries, the RTL's default. Fewer entries miss the read rate at the
# longest read latency (runs/001_sizing.rst).
ENTRIES      ?= 32

FLOW_WORK    = build/flow
RESULTS      = $(FLOW_WORK)/results/asap7/ksch/$(FLOW_VARIANT)
LOGS         = $(FLOW_WORK)/logs/asap7/ksch/$(FLOW_VARIANT)
REPORTS      = $(FLOW_WORK)/reports/asap7/ksch/$(FLOW_VARIANT)
STAMPS       = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS, so the full list is given here. The
# 4x flop has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=$(FLOW_THREADS) KSCH_ENTRIES=$(ENTRIES) DONT_USE_CELLS='$(DONT_USE)'


.PHONY: all synth floorplan global-place place cts grt route eco eco-route eco-vt final picture picture-routed flow-ci check-floorplan early clean FORCE
.PHONY: test model function ci scan-shift scan-shift-cases reset-xcheck reset-xcheck-cases bench-cases feeds targets signoff

all: place

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates.
# Each key holds a hash of the stage's inputs, its settings and the key of the
# stage before it, and is rewritten only when that hash changes.
KEY_INPUTS_synth     = $(sort $(wildcard rtl/ksch*.sv)) flow/config.mk flow/synth.tcl flow/synth_netlist.tcl \
                       flow/ksch_flow.sdc $(sort $(wildcard constraints/*.sdc))
KEY_INPUTS_floorplan = $(STAMPS)/synth.key flow/outline.tcl flow/pins.tcl \
                       flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
KEY_INPUTS_gp        = $(STAMPS)/floorplan.key flow/scan_stitch.tcl
KEY_INPUTS_place     = $(STAMPS)/gp.key flow/placed.tcl flow/ir.tcl flow/timing.tcl
KEY_INPUTS_cts       = $(STAMPS)/place.key flow/config_route.mk flow/clock.tcl flow/clock_post.tcl \
                       flow/forward.tcl flow/repair.tcl flow/hold_fix.tcl
KEY_INPUTS_grt       = $(STAMPS)/cts.key flow/grt_layers.tcl flow/grt_repair.tcl flow/via_rc.tcl \
                       flow/slew_split.tcl flow/hold_fix.tcl
KEY_INPUTS_route     = $(STAMPS)/grt.key
KEY_INPUTS_eco       = $(STAMPS)/route.key flow/eco_spef.tcl flow/eco_repair.tcl flow/eco_clock.tcl flow/eco_figures.tcl \
                       flow/eco_nets.tcl flow/via_rc.tcl flow/hold_fix.tcl flow/slew_split.tcl flow/grt_layers.tcl
KEY_INPUTS_ecoroute  = $(STAMPS)/eco.key flow/eco_route_round.tcl flow/eco_access.tcl flow/eco_figures.tcl flow/via_rc.tcl
KEY_INPUTS_ecovt     = $(STAMPS)/ecoroute.key flow/eco_vt.tcl
KEY_INPUTS_final     = $(STAMPS)/ecovt.key flow/final_pre.tcl flow/via_rc.tcl

KEY_SETTINGS = ENTRIES=$(ENTRIES) DONT_USE=$(DONT_USE) FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) \
               YOSYS_MAX_THREADS=$(YOSYS_MAX_THREADS)

$(STAMPS)/floorplan.key: $(STAMPS)/synth.key
$(STAMPS)/gp.key: $(STAMPS)/floorplan.key
$(STAMPS)/place.key: $(STAMPS)/gp.key
$(STAMPS)/cts.key: $(STAMPS)/place.key
$(STAMPS)/grt.key: $(STAMPS)/cts.key
$(STAMPS)/route.key: $(STAMPS)/grt.key
$(STAMPS)/eco.key: $(STAMPS)/route.key
$(STAMPS)/ecoroute.key: $(STAMPS)/eco.key
$(STAMPS)/ecovt.key: $(STAMPS)/ecoroute.key
$(STAMPS)/final.key: $(STAMPS)/ecovt.key

$(STAMPS)/%.key: FORCE
	@mkdir -p $(STAMPS)
	@{ echo '$(KEY_SETTINGS)'; cat $(KEY_INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
global-place: $(STAMPS)/gp.done
place: $(STAMPS)/place.done

$(STAMPS)/synth.done: $(STAMPS)/synth.key
	rm -f $@
	$(ORFS) do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key $(STAMPS)/synth.done
	rm -f $@
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/gp.done: $(STAMPS)/gp.key $(STAMPS)/floorplan.done
	rm -f $@
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.key $(STAMPS)/gp.done
	rm -f $@
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# From the tree on, both corners are loaded, so that hold is repaired at FF.
# The tree itself and the forwarded clocks are built with the slow corner
# alone, since with both loaded a generated clock's latency mixes them.
ORFS_CORNERS = $(ORFS) CORNERS='slow fast'
ORFS_SLOW    = $(ORFS) CORNERS=slow

cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
eco-route: $(STAMPS)/ecoroute.done
eco-vt: $(STAMPS)/ecovt.done
final: $(STAMPS)/final.done

$(STAMPS)/cts.done: $(STAMPS)/cts.key $(STAMPS)/place.done
	rm -f $@ $(RESULTS)/4_2_repair.odb $(RESULTS)/4_2_repair.sdc
	$(ORFS_SLOW) do-4_1_cts
	$(ORFS_CORNERS) run RUN_SCRIPT=flow/repair.tcl RUN_LOG_NAME_STEM=4_2_repair
	test -s $(RESULTS)/4_2_repair.odb
	test -s $(RESULTS)/4_2_repair.sdc
	cp $(RESULTS)/4_2_repair.odb $(RESULTS)/4_cts.odb
	cp $(RESULTS)/4_2_repair.sdc $(RESULTS)/4_cts.sdc
	touch $@

# Global routing, then the project's repair on its parasitics
# (flow/grt_repair.tcl), whose database takes the place of the router's.
$(STAMPS)/grt.done: $(STAMPS)/grt.key $(STAMPS)/cts.done
	rm -f $@ $(RESULTS)/5_1_grt_repaired.odb $(RESULTS)/5_1_grt_repaired.sdc
	$(ORFS_CORNERS) do-5_1_grt
	$(ORFS_CORNERS) run RUN_SCRIPT=flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	test -s $(RESULTS)/5_1_grt_repaired.odb
	test -s $(RESULTS)/5_1_grt_repaired.sdc
	cp $(RESULTS)/5_1_grt_repaired.odb $(RESULTS)/5_1_grt.odb
	cp $(RESULTS)/5_1_grt_repaired.sdc $(RESULTS)/5_1_grt.sdc
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.key $(STAMPS)/grt.done
	rm -f $@
	$(ORFS_CORNERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The ECO is two stages. The first extracts the router's database
# (5_2_route.odb, before fill) in a session of its own, then repairs it with
# flow/eco_repair.tcl: the core_clk insertion (flow/eco_clock.tcl) and the
# write-lane pins, each in a session with the slow corner alone, then
# slew, setup and hold with both corners, each step's changed nets judged on
# their incremental global routes. The second takes the wires off every
# signal net and routes them all again on their global routes
# (flow/eco_route_round.tcl), then fills and extracts; its result takes the
# place of the route stage's.
$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/route.done
	rm -f $@ $(RESULTS)/5_4_eco.spef $(RESULTS)/5_4_eco_clock.odb $(RESULTS)/5_4_eco_clock.sdc \
	    $(RESULTS)/5_4_eco_tx.odb $(RESULTS)/5_4_eco_tx.sdc \
	    $(RESULTS)/5_4_eco_repaired.odb $(RESULTS)/5_4_eco_repaired.sdc
	$(ORFS_CORNERS) run RUN_SCRIPT=flow/eco_spef.tcl RUN_LOG_NAME_STEM=5_4_eco_spef
	test -s $(RESULTS)/5_4_eco.spef
	cp $(RESULTS)/5_route.sdc $(RESULTS)/5_2_route.sdc
	$(ORFS_SLOW) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_clock KSCH_ECO_STEP=clock \
	    KSCH_ECO_IN=5_2_route KSCH_ECO_SPEF=5_4_eco.spef KSCH_ECO_OUT=5_4_eco_clock
	test -s $(RESULTS)/5_4_eco_clock.odb
	$(ORFS_SLOW) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_tx KSCH_ECO_STEP=lanes \
	    KSCH_ECO_IN=5_4_eco_clock KSCH_ECO_SPEF=5_4_eco.spef KSCH_ECO_OUT=5_4_eco_tx
	test -s $(RESULTS)/5_4_eco_tx.odb
	$(ORFS_CORNERS) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco KSCH_ECO_STEP=repair \
	    KSCH_ECO_IN=5_4_eco_tx KSCH_ECO_SPEF=5_4_eco.spef KSCH_ECO_OUT=5_4_eco_repaired
	test -s $(RESULTS)/5_4_eco_repaired.odb
	test -s $(RESULTS)/5_4_eco_repaired.sdc
	touch $@

$(STAMPS)/ecoroute.done: $(STAMPS)/ecoroute.key $(STAMPS)/eco.done
	rm -f $@ $(RESULTS)/5_5_eco_route.odb $(RESULTS)/5_5_eco_route.sdc
	$(ORFS_CORNERS) run RUN_SCRIPT=flow/eco_route_round.tcl RUN_LOG_NAME_STEM=5_5_eco_route \
	    KSCH_ECO_IN=5_4_eco_repaired KSCH_ECO_OUT=5_5_eco_route
	test -s $(RESULTS)/5_5_eco_route.odb
	test -s $(RESULTS)/5_5_eco_route.sdc
	cp $(RESULTS)/5_5_eco_route.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_5_eco_route.sdc $(RESULTS)/5_route.sdc
	touch $@

# The last ECO stage changes only the threshold-voltage flavour of cells on
# the paths under the setup margin (flow/eco_vt.tcl), on the routed
# database with its own extraction, and needs no routing.
$(STAMPS)/ecovt.done: $(STAMPS)/ecovt.key $(STAMPS)/ecoroute.done
	rm -f $@ $(RESULTS)/5_6_eco_vt.odb $(RESULTS)/5_6_eco_vt.sdc
	$(ORFS_CORNERS) run RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_6_eco_vt
	test -s $(RESULTS)/5_6_eco_vt.odb
	test -s $(RESULTS)/5_6_eco_vt.sdc
	cp $(RESULTS)/5_6_eco_vt.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_6_eco_vt.sdc $(RESULTS)/5_route.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.key $(STAMPS)/ecovt.done
	rm -f $@
	$(ORFS_CORNERS) PRE_FINAL_REPORT_TCL=flow/final_pre.tcl do-finish do-gds
	touch $@

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# PICTURE_ODB draws another placed database, such as an earlier run's,
# without building the place stage: make picture PICTURE_ODB=FILE
PICTURE_ODB ?=

picture: $(if $(PICTURE_ODB),,$(STAMPS)/place.done)
	$(ORFS) run RUN_SCRIPT=flow/picture.tcl RUN_LOG_NAME_STEM=picture \
	    KSCH_PICTURE_ODB=$(or $(PICTURE_ODB),$(RESULTS)/3_place.odb)
	klayout -zz -rd def=build/ksch_placed.def -rd png=build/ksch_placed.png \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -r flow/layout_picture.py
	test -s build/ksch_placed.png
	cp build/ksch_placed.png doc/ksch_placed.png

# The routed picture is drawn from the final DEF of the variant, which must
# exist: make final builds it.
picture-routed:
	test -s $(RESULTS)/6_final.def
	klayout -zz -rd def=$(RESULTS)/6_final.def -rd png=build/ksch_routed.png \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -r flow/layout_picture_routed.py
	test -s build/ksch_routed.png
	cp build/ksch_routed.png doc/ksch_routed.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb

flow-ci: $(STAMPS)/gp.done
	$(ORFS) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_func \
	    KSCH_CHECK_ODB=$(CHECK_ODB) KSCH_CHECK_SDC=constraints/ksch_func.sdc
	$(ORFS) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_shift \
	    KSCH_CHECK_ODB=$(CHECK_ODB) KSCH_CHECK_SDC=constraints/ksch_shift.sdc
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	test -f $(CHECK_ODB)
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    KSCH_CHECK_ODB=$(CHECK_ODB)

early: $(STAMPS)/gp.done
	signoff run signoff/ksch.toml --early $(RESULTS)/3_3_place_gp.odb

# ----------------------------------------------------------------------------
# Scan shift and reset checks
# ----------------------------------------------------------------------------

SCAN_ODB  ?= $(RESULTS)/3_place.odb
SCAN_ARGS  = --odb $(SCAN_ODB) --report $(REPORTS)/scan_chains.txt

scan-shift: $(STAMPS)/place.done
	scripts/scan_shift.sh $(SCAN_ARGS) --out build/scan_shift

# Each bad input must fail on chain 7 alone.
scan-shift-cases: $(STAMPS)/place.done
	for case in scan_enable_low scan_link_skip; do \
	    scripts/scan_shift.sh $(SCAN_ARGS) --edit tests/cases/$$case.tcl --out build/$$case \
	        > build/$$case.log 2>&1 && { echo "$$case passed"; exit 1; }; \
	    grep -qE '^chain +7 .* FAIL$$' build/$$case.log || exit 1; \
	    test $$(grep -cE '^chain +[0-9]+ .* PASS$$' build/$$case.log) -eq 19 || exit 1; \
	done

reset-xcheck:
	scripts/reset_xcheck.sh --out build/reset_xcheck

# The RTL's checks of registered copies, each seen to fail on an RTL copy:
# the ports' read-out condition on a copy that ignores the advancing request
# line, the queue's per-entry command flags on a copy whose read flag is also
# set by a write, the walk index copies on a copy that does not count, the
# write pending flag on a copy taken from the count, and the spare valid
# copies on a copy that misses incoming data. The bench's drain bound fails
# on a copy whose ports see the client's ready one cycle late, which adds one
# idle cycle to the refill.
BENCH_CASES = port_copy_stale queue_flag_stale queue_walk_copy_stale port_pending_stale \
              port_spare_copy_stale port_ready_late

# Run and expected message of each case
port_copy_stale_run             = test=workload
port_copy_stale_message         = registered read-out condition
queue_flag_stale_run            = test=workload
queue_flag_stale_message        = read flag of entry
queue_walk_copy_stale_run       = test=lane_reset
queue_walk_copy_stale_message   = copy of the walk index
port_pending_stale_run          = test=workload
port_pending_stale_message      = write pending flag
port_spare_copy_stale_run       = test=workload
port_spare_copy_stale_message   = copy of the spare valid flag
port_ready_late_run             = test=backpressure
port_ready_late_message         = 64 held read beats of port 3 took 66 cycles, more than 65

# Each case builds the bench on one thread in a folder of its own, so that
# make's job server runs the cases side by side.
.PHONY: $(addprefix bench-case-,$(BENCH_CASES))
bench-cases: $(addprefix bench-case-,$(BENCH_CASES))

$(addprefix bench-case-,$(BENCH_CASES)): bench-case-%:
	rm -rf build/$*
	mkdir -p build/$*
	cp -r rtl build/$*/rtl
	patch -d build/$* -p1 < tests/cases/$*.patch
	BENCH_JOBS=1 BENCH_BUILD=build/$*/bench RTL_SOURCES=build/$*/rtl tb/run_bench.sh $($*_run) \
	    > build/$*.log 2>&1 && { echo "$* passed"; exit 1; }; \
	grep -q '$($*_message)' build/$*.log

reset-xcheck-cases:
	mkdir -p build
	scripts/reset_xcheck.sh --patch tests/cases/xcheck_no_ack_reset.patch --out build/xcheck_no_ack_reset \
	    > build/xcheck_no_ack_reset.log 2>&1 && exit 1; \
	grep -q 'cfg_ack is X or Z' build/xcheck_no_ack_reset.log

# ----------------------------------------------------------------------------
# Targets that sign-off does not measure
# ----------------------------------------------------------------------------

# Clock skew and insertion, read-lane spread and hold, write-lane window,
# SLVT share and utilization, at SS and FF. Without a SPEF the figures are
# placement estimates: make targets TARGETS_ODB=... TARGETS_SPEF=
TARGETS_ODB  ?= $(RESULTS)/6_final.odb
TARGETS_SPEF ?= $(RESULTS)/6_final.spef

targets:
	scripts/targets.sh --odb $(TARGETS_ODB) --floorplan $(RESULTS)/2_floorplan.odb \
	    $(if $(TARGETS_SPEF),--spef $(TARGETS_SPEF)) --out build/targets

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The feed points of the chip grid follow the core outline and the M9
# straps, so they are written again from the floorplan.
feeds: $(STAMPS)/floorplan.done
	$(ORFS) run RUN_SCRIPT=scripts/feeds.tcl RUN_LOG_NAME_STEM=feeds \
	    KSCH_FEEDS_ODB=$(RESULTS)/2_floorplan.odb KSCH_FEEDS_TOML=$(CURDIR)/signoff/ksch_feeds.toml

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: final
	signoff run signoff/ksch.toml -D variant=$(FLOW_VARIANT) $(SIGNOFF_ARGS) --out build/signoff/full; \
	    status=$$?; \
	    $(MAKE) --no-print-directory scan-shift SCAN_ODB=$(RESULTS)/6_final.odb || status=1; \
	    $(MAKE) --no-print-directory reset-xcheck || status=1; \
	    $(MAKE) --no-print-directory targets || status=1; \
	    exit $$status

# ----------------------------------------------------------------------------
# Bench, reference model and mutants
# ----------------------------------------------------------------------------

test:
	tb/run_bench.sh

model:
	model/murphi/run.sh

function:
	signoff run signoff/ksch.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# CI runs the flow to global placement beside the function checks, the bench
# cases and the reset checks, and early beside the flow's own checks. Each
# make that calls ORFS runs with -j 1, because ORFS builds the stage goals of
# one call in their order only without a job server.
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-flow function bench-cases reset-xcheck reset-xcheck-cases

.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory -j 1 global-place
	$(MAKE) --no-print-directory -j 2 flow-ci early

# ----------------------------------------------------------------------------
# Hand-off views and per-lane report
# ----------------------------------------------------------------------------

.PHONY: views views-check views-cases lane-report lane-report-cases

# The views come from one final database, with the GDS and SPEF that the
# flow wrote beside it: make views VIEWS_ODB=... (VIEWS_GDS, VIEWS_SPEF).
VIEWS_ODB  ?= $(RESULTS)/6_final.odb
VIEWS_GDS  ?= $(VIEWS_ODB:.odb=.gds)
VIEWS_SPEF ?= $(VIEWS_ODB:.odb=.spef)

views:
	scripts/views.sh --odb $(VIEWS_ODB) --gds $(VIEWS_GDS) --spef $(VIEWS_SPEF) --out build/views
	$(MAKE) --no-print-directory views-check

views-check:
	scripts/views_check.sh --views build/views

# The read-back must fail on a timing model with one arc 40 ps late, and on
# one with a negative clock-to-output value.
views-cases:
	mkdir -p build
	scripts/views_check.sh --views build/views --edit-lib tests/cases/views_arc_late.awk \
	    --out build/views_arc_late > build/views_arc_late.log 2>&1 && exit 1; \
	grep -qE '^write +tx0_valid +core_clk +output_late .* FAIL$$' build/views_arc_late.log
	scripts/views_check.sh --views build/views --edit-lib tests/cases/views_arc_negative.awk \
	    --out build/views_arc_negative > build/views_arc_negative.log 2>&1 && exit 1; \
	grep -qE '^negative_arcs_func_ss +1 ' build/views_arc_negative.log

# The per-lane report reads the figures of make targets and names the run
# that made them: make lane-report LANE_RUN=013
LANE_RUN     ?=
LANE_TARGETS ?= build/targets
LANE_REPORT  ?= runs/lane_report.rst

lane-report:
	scripts/lane_report.sh --run '$(LANE_RUN)' --targets $(LANE_TARGETS) --out $(LANE_REPORT)

# Must fail on one figure that does not read and one that is missing.
lane-report-cases:
	mkdir -p build
	scripts/lane_report.sh --run case --targets tests/cases/lane_figure_garbled \
	    --out build/lane_figure_garbled.rst > build/lane_figure_garbled.log 2>&1 && exit 1; \
	grep -q '^LANES FAIL: 2 figures missing or not understood' build/lane_figure_garbled.log

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports \
	       $(FLOW_WORK)/objects $(FLOW_WORK)/stamps build/ksch_placed.png
