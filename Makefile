DESIGN      ?= dunleer_rrl
DESIGN_JSON ?= design.json
THREADS     ?= 8
OUT         ?= build/$(DESIGN)

SETUP := flow/$(DESIGN)/setup.tcl
LIB   := flow/lib
SDC   := constraints/$(DESIGN).sdc
STAGE := tclsh $(LIB)/stage.tcl
RTL    = $(shell tclsh $(LIB)/design_files.tcl $(DESIGN_JSON))
COMMON := $(SETUP) $(SDC) flow/$(DESIGN)/reserve.tcl $(LIB)/common.tcl $(LIB)/report.tcl $(LIB)/checks.tcl

export SETUP THREADS DESIGN_JSON FLOW_HOME
OPENROAD := openroad -no_init -exit

.PHONY: trim-trial tree-trim-trial legal legal-check slack-table loop-slack own-checks pin-table unit-sizes unit-timing workload-sizes eco-rtl eco-synth eco-probe eco-compare func-eco func-vt eco-finish eco-views eco-equiv eco-signoff all synth floorplan global place cts groute route eco hold clock finish views place-check check-floorplan signoff-early clean-flow prove-walker prove-hash port-traces picture ci ci-function signoff

all: cts

# stages are redone when the content of their inputs changes, not their dates
synth:
	@mkdir -p $(OUT) && tclsh $(LIB)/design_files.tcl $(DESIGN_JSON) synth > $(OUT)/synth_design.txt
	@$(STAGE) $(OUT)/1_synth $(DESIGN).v $(OUT)/synth_design.txt $(LIB)/design_files.tcl $(RTL) $(SETUP) $(LIB)/synth_common.tcl $(LIB)/synth.tcl -- yosys -c $(LIB)/synth.tcl

floorplan: synth
	@INPUT=$(OUT)/1_synth/$(DESIGN).v $(STAGE) $(OUT)/2_floorplan 2_floorplan.odb $(OUT)/1_synth/stamp $(COMMON) $(LIB)/scan.tcl $(LIB)/pdn.tcl $(LIB)/floorplan.tcl flow/$(DESIGN)/floorplan.tcl -- $(OPENROAD) $(LIB)/floorplan.tcl

global: floorplan
	@INPUT=$(OUT)/2_floorplan/2_floorplan.odb $(STAGE) $(OUT)/3_global 3_global.odb $(OUT)/2_floorplan/stamp $(COMMON) $(LIB)/scan.tcl $(LIB)/global.tcl -- $(OPENROAD) $(LIB)/global.tcl

place: global
	@INPUT=$(OUT)/3_global/3_global.odb $(STAGE) $(OUT)/3_place 3_place.odb $(OUT)/3_global/stamp $(COMMON) $(LIB)/ports.tcl $(LIB)/place.tcl -- $(OPENROAD) $(LIB)/place.tcl

cts: place
	@INPUT=$(OUT)/3_place/3_place.odb $(STAGE) $(OUT)/4_cts 4_cts.odb $(OUT)/3_place/stamp $(COMMON) $(LIB)/scan.tcl $(LIB)/gates.tcl $(LIB)/balance.tcl $(LIB)/leaves.tcl $(LIB)/cts.tcl flow/$(DESIGN)/clock.tcl -- $(OPENROAD) $(LIB)/cts.tcl

groute: cts
	@INPUT=$(OUT)/4_cts/4_cts.odb $(STAGE) $(OUT)/5_groute 5_groute.odb $(OUT)/4_cts/stamp $(COMMON) $(LIB)/balance.tcl $(LIB)/groute.tcl flow/$(DESIGN)/clock.tcl -- $(OPENROAD) $(LIB)/groute.tcl

route: groute
	@INPUT=$(OUT)/5_groute/5_groute.odb $(STAGE) $(OUT)/5_route 5_route.odb $(OUT)/5_groute/stamp $(COMMON) $(LIB)/rc.tcl $(LIB)/detail.tcl $(LIB)/route.tcl -- $(OPENROAD) $(LIB)/route.tcl

# last violations repaired on the routed database
eco: route
	@INPUT=$(OUT)/5_route/5_route.odb $(STAGE) $(OUT)/5_eco 5_eco.odb $(OUT)/5_route/stamp $(COMMON) $(LIB)/rc.tcl $(LIB)/extract.tcl $(LIB)/detail.tcl $(LIB)/ports.tcl $(LIB)/leaves.tcl $(LIB)/balance.tcl $(LIB)/reroute.tcl $(LIB)/eco.tcl $(LIB)/eco_route.tcl flow/$(DESIGN)/clock.tcl -- $(OPENROAD) $(LIB)/eco.tcl

# hold touch-up on the extracted, routed database: delay cells only, their nets routed
hold: eco
	@INPUT=$(OUT)/5_eco/5_eco.odb SPEF=$(OUT)/5_eco/5_eco.spef $(STAGE) $(OUT)/5_hold 5_hold.odb $(OUT)/5_eco/stamp $(COMMON) $(LIB)/detail.tcl $(LIB)/reroute.tcl $(LIB)/eco_route.tcl $(LIB)/hold.tcl flow/$(DESIGN)/clock.tcl -- $(OPENROAD) $(LIB)/hold.tcl

# trial of the clock skew trim (flow/lib/trim.tcl) on a finished run's database and the skew check's
# extraction, without routing; run 21 ran it inside the hold stage (2041161), and its resized cells'
# nets, routed again, spread the tree further (runs/run21_skew_trim.rst), so it is not in the flow
TRIM_FLAVORS_ONLY ?= 0
trim-trial:
	@mkdir -p $(OUT)/trim_trial/reports
	TRIM_FLAVORS_ONLY=$(TRIM_FLAVORS_ONLY) INPUT=$(OUT)/6_finish/6_final.odb SPEF=$(OUT)/checks/clock_skew/clock_skew.spef OUTPUT=$(OUT)/trim_trial/trimmed.odb STAGE_DIR=$(OUT)/trim_trial $(OPENROAD) $(LIB)/trim.tcl

# the same trim on a tree stage's database and placement estimates, with the clock wires of run 22's
# extraction; the trimmed database is not taken by the flow (runs/run23_tree_trim.rst)
tree-trim-trial:
	@mkdir -p $(OUT)/tree_trim_trial/reports
	INPUT=$(OUT)/4_cts/4_cts.odb SPEF=placement OUTPUT=$(OUT)/tree_trim_trial/4_cts.odb STAGE_DIR=$(OUT)/tree_trim_trial $(OPENROAD) $(LIB)/trim.tcl

# clock touch-up on the extracted database after the hold touch-up: a register clock pin over the clock
# slew limit, or a port register far from the port registers' mean arrival, moves to a near leaf of its
# clock branch, and only those leaf nets are routed again
clock: hold
	@INPUT=$(OUT)/5_hold/5_hold.odb SPEF=$(OUT)/5_hold/5_hold.spef $(STAGE) $(OUT)/5_clock 5_clock.odb $(OUT)/5_hold/stamp $(COMMON) $(LIB)/detail.tcl $(LIB)/balance.tcl $(LIB)/reroute.tcl $(LIB)/eco_route.tcl $(LIB)/clock_touchup.tcl flow/$(DESIGN)/clock.tcl -- $(OPENROAD) $(LIB)/clock_touchup.tcl

finish: clock
	@INPUT=$(OUT)/5_clock/5_clock.odb $(STAGE) $(OUT)/6_finish 6_final.gds $(OUT)/5_clock/stamp $(COMMON) $(LIB)/finish.tcl -- $(OPENROAD) $(LIB)/finish.tcl

# continuous integration: through global placement, made legal without repair, then the floorplan targets and the early sign-off
legal: global
	@INPUT=$(OUT)/3_global/3_global.odb $(STAGE) $(OUT)/3_legal 3_legal.odb $(OUT)/3_global/stamp $(COMMON) $(LIB)/ports.tcl $(LIB)/legalize.tcl -- $(OPENROAD) $(LIB)/legalize.tcl

CHECK_STAGE ?= 3_legal
check-floorplan:
	ODB=$(OUT)/$(CHECK_STAGE)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl

signoff-early:
	signoff run signoff/$(DESIGN).toml --early $(OUT)/$(CHECK_STAGE)/$(CHECK_STAGE).odb

legal-check: legal
	$(MAKE) -j2 --output-sync=target check-floorplan signoff-early

place-check: place
	$(MAKE) check-floorplan CHECK_STAGE=3_place
	$(MAKE) signoff-early CHECK_STAGE=3_place

clean-flow:
	rm -rf $(OUT)

# the test command of the README: function checks with coverage and mutants, the flow through global placement made legal, and the early sign-off
# the function checks (4 threads) run beside the flow (THREADS)
ci:
	$(MAKE) -j2 --output-sync=target ci-function legal-check

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff

# layout picture of a stage's database, for the README
PICTURE_STAGE ?= 3_place
PICTURE_OUTLINES ?= 1
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
picture:
	echo 'read_db $(OUT)/$(PICTURE_STAGE)/$(PICTURE_STAGE).odb; write_def $(OUT)/$(PICTURE_STAGE)/$(PICTURE_STAGE).def' > $(OUT)/picture.tcl
	$(OPENROAD) $(OUT)/picture.tcl
	klayout -zz -rd def=$(OUT)/$(PICTURE_STAGE)/$(PICTURE_STAGE).def -rd png=$(OUT)/$(PICTURE_STAGE)/layout.png -rd lefs=$(PICTURE_LEFS) -rd outlines=$(PICTURE_OUTLINES) -r scripts/layout_picture.py

# hand-off views: GDS, LEF, netlist and SDC with the slow corner, Liberty and SPEF for each corner
views: finish
	@for corner in slow fast; do \
	  INPUT=$(OUT)/6_finish/6_final.odb CORNER=$$corner $(STAGE) $(OUT)/7_views_$$corner $(DESIGN)_$$corner.lib $(OUT)/6_finish/stamp $(COMMON) $(LIB)/rc.tcl $(LIB)/views.tcl $(LIB)/views_sdc.tcl -- $(OPENROAD) $(LIB)/views.tcl || exit 1; \
	done

# restructuring checks against the trial RTL: W2 equivalence (hours) and port traces over the bench
prove-walker: scripts/prove_walker_trial.patch
	yosys -q -c scripts/prove_walker.tcl

# H1 and H2 against the hash unit of 1ecc44d, with the registers matched by name
prove-hash:
	HASH_WORK=$(OUT)/prove_hash yosys -q -c scripts/prove_hash.tcl

# the line-rate response path changes answer timing by design, so the trial RTL is run with it substituted;
# the register port and the walker's name length fix are functional fixes made after the trial RTL, so the
# trial takes the checkout's register port and its walker takes the fix as a patch
RESPONSE_PATH = rtl/descriptor_queue.sv rtl/response_staging.sv rtl/answer_precompute.sv rtl/responder.sv rtl/response_path.sv rtl/query_front.sv rtl/dunleer_rrl.sv
port-traces:
	PORT_TRACES_PATCHES=scripts/prove_walker_trial.patch tclsh scripts/port_traces.tcl d69f656 $(RESPONSE_PATH) rtl/cfg_port.sv

# own checks of a finished run
own_checks = \
	ODB=$(1)/6_finish/6_final.odb STAGE_DIR=$(1)/checks/layout $(OPENROAD) scripts/check_layout.tcl || status=1; \
	NETLIST=$(1)/6_finish/6_final.v WORK=$(1)/checks/scan_shift tclsh scripts/check_scan_shift.tcl || status=1; \
	NETLIST=$(1)/1_synth/$(DESIGN).v WORK=$(1)/checks/x_reset_synth tclsh scripts/check_x_reset.tcl || status=1; \
	NETLIST=$(1)/6_finish/6_final.v WORK=$(1)/checks/x_reset_final tclsh scripts/check_x_reset.tcl || status=1; \
	ODB=$(1)/6_finish/6_final.odb STAGE_DIR=$(1)/checks/clock_skew $(OPENROAD) scripts/check_clock_skew.tcl || status=1; \
	ODB=$(1)/6_finish/6_final.odb STAGE_DIR=$(1)/checks/density_final $(OPENROAD) scripts/check_density.tcl || status=1;

# the integration notes' pin, edge and supply strap tables of a finished run
pin-table:
	ODB=$(OUT)/6_finish/6_final.odb OUT=$(OUT)/pin_table.rst $(OPENROAD) scripts/pin_table.tcl

# the project's own checks of one finished run: make own-checks OUT=build/run18
own-checks:
	@status=0; \
	$(call own_checks,$(OUT)) \
	exit $$status

# full sign-off of both revisions from a clean checkout to GDS and views, then the project's own checks
signoff: views eco-views
	@status=0; \
	signoff run signoff/$(DESIGN).toml -D run=$(patsubst build/%,%,$(OUT)) || status=1; \
	$(call own_checks,$(OUT)) \
	ODB=$(OUT)/3_place/3_place.odb STAGE_DIR=$(OUT)/checks/density_placed $(OPENROAD) scripts/check_density.tcl || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml -D base=$(patsubst build/%,%,$(OUT)) -D eco=$(patsubst build/%,%,$(ECO_OUT)) || status=1; \
	$(call own_checks,$(ECO_OUT)) \
	$(MAKE) eco-equiv || status=1; \
	exit $$status

# stage-to-stage setup and hold of one run: make slack-table RUN=build/run8
RUN ?= $(OUT)
slack-table:
	@for stage in 3_place 4_cts 5_groute; do \
	  mode=placement; [ $$stage = 5_groute ] && mode=global_route; \
	  ODB=$(RUN)/$$stage/$$stage.odb CSV=$(RUN)/slack/$$stage.csv PARASITICS=$$mode STAGE_DIR=$(RUN)/slack/$$stage $(OPENROAD) scripts/endpoint_slack.tcl || exit 1; \
	 done; \
	 ODB=$(RUN)/5_route/5_route.odb CSV=$(RUN)/slack/5_route.csv PARASITICS=extract STAGE_DIR=$(RUN)/slack/5_route $(OPENROAD) scripts/endpoint_slack.tcl || exit 1; \
	 python3 scripts/slack_table.py place=$(RUN)/slack/3_place.csv cts=$(RUN)/slack/4_cts.csv groute=$(RUN)/slack/5_groute.csv route=$(RUN)/slack/5_route.csv

# worst setup slack of the restructured loops on the final routed databases of both revisions,
# extracted, with the carry registers timed against the period as at sign-off: make loop-slack OUT=build/run18
loop-slack:
	@for run in $(OUT) $(ECO_OUT); do \
	  ODB=$$run/6_finish/6_final.odb CSV=$$run/slack/6_final.csv PARASITICS=extract RESERVE=off STAGE_DIR=$$run/slack/6_final $(OPENROAD) scripts/endpoint_slack.tcl || exit 1; \
	done; \
	python3 scripts/loop_slack.py base=$(OUT)/slack/6_final.csv revision=$(ECO_OUT)/slack/6_final.csv

# one unit synthesized alone and timed at the slow corner: make unit-timing UNITS=label_walker
UNITS ?= label_walker hash_unit query_front
unit-timing:
	@for unit in $(UNITS); do \
	  mkdir -p $(OUT)/unit_timing; \
	  UNIT=$$unit STAGE_DIR=$(OUT)/unit_timing/$$unit yosys -q -l $(OUT)/unit_timing/$$unit.log -c scripts/unit_synth.tcl || exit 1; \
	  UNIT=$$unit STAGE_DIR=$(OUT)/unit_timing/$$unit sta -no_init -exit scripts/unit_timing.tcl || exit 1; \
	done

# synthesized cells by unit, for the specification's size table
unit-sizes:
	STAGE_DIR=$(OUT)/unit_sizes yosys -c scripts/unit_sizes.tcl

# rate runs at each accepted size of the descriptor queue: make workload-sizes THREADS=2
# the bench may not override a parameter, so each size builds a copy of the top with its default changed
SIZES ?= 16 24 32
SIZE_RUNS ?= workload answer_rate
SIZE_RTL = $(filter-out rtl/$(DESIGN).sv,$(RTL))
SIZE_BENCH = model/rrl_model_pkg.sv tb/rrl_frame_pkg.sv tb/dunleer_rrl_tb.sv
workload-sizes:
	@for size in $(SIZES); do \
	  dir=$(OUT)/workload_sizes/$$size; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  sed 's/parameter int QUERIES_IN_FLIGHT = [0-9]*$$/parameter int QUERIES_IN_FLIGHT = '$$size'/' rtl/$(DESIGN).sv > $$dir/$(DESIGN).sv; \
	  grep -q "parameter int QUERIES_IN_FLIGHT = $$size$$" $$dir/$(DESIGN).sv || { echo "no QUERIES_IN_FLIGHT default in rtl/$(DESIGN).sv"; exit 1; }; \
	  tclsh scripts/simulation.tcl cells $$dir || exit 1; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	    -j $(THREADS) --top-module dunleer_rrl_tb -Mdir $$dir/obj -o bench -Itests/cases \
	    sim/fakeram_256x64.v sim/fakeregfile_128x64.v $$dir/cells.v $(SIZE_RTL) $$dir/$(DESIGN).sv $(SIZE_BENCH) > $$dir/build.log 2>&1 \
	    || { echo "verilator failed at $$size, see $$dir/build.log"; exit 1; }; \
	  for run in $(SIZE_RUNS); do \
	    $$dir/obj/bench +verilator+seed+1 +test=$$run > $$dir/$$run.log 2>&1; \
	    grep -q '^BENCH PASS$$' $$dir/$$run.log || { echo "$$run failed at $$size, see $$dir/$$run.log"; exit 1; }; \
	    grep '^FIGURE' $$dir/$$run.log | sed "s/^/QUERIES_IN_FLIGHT $$size $$run: /"; \
	  done; \
	done

# functional ECO: a copy of the RTL, model and bench with the customer's revision applied;
# its design.json names the copies from the repository root
ECO_SRC ?= $(OUT)_eco/eco_src
eco-rtl:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R rtl model tb tests design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < eco/label_type_rtl.patch
	patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < eco/label_type_bench.patch
	sed -i -e 's|"rtl/|"$(ECO_SRC)/rtl/|g' -e 's|"model/|"$(ECO_SRC)/model/|g' -e 's|"tb/|"$(ECO_SRC)/tb/|g' -e 's|"tests/cases"|"$(ECO_SRC)/tests/cases"|g' $(ECO_SRC)/design.json

# the customer's revision synthesized from the patched copy, for the comparison and for equivalence
ECO_OUT ?= $(OUT)_eco
ECO_RTL = $(shell tclsh $(LIB)/design_files.tcl $(ECO_SRC)/design.json)
eco-synth: eco-rtl
	@mkdir -p $(ECO_OUT) && tclsh $(LIB)/design_files.tcl $(ECO_SRC)/design.json synth > $(ECO_OUT)/synth_design.txt
	@DESIGN_JSON=$(ECO_SRC)/design.json $(STAGE) $(ECO_OUT)/1_synth $(DESIGN).v $(ECO_OUT)/synth_design.txt $(LIB)/design_files.tcl $(ECO_RTL) $(SETUP) $(LIB)/synth_common.tcl $(LIB)/synth.tcl -- yosys -c $(LIB)/synth.tcl

# the base RTL with the signals that the patch rectifies kept as nets, to find them in the base by function
eco-probe:
	@mkdir -p $(ECO_OUT) && tclsh $(LIB)/design_files.tcl $(DESIGN_JSON) synth > $(ECO_OUT)/probe_design.txt
	@$(STAGE) $(ECO_OUT)/1_probe $(DESIGN).v $(ECO_OUT)/probe_design.txt $(LIB)/design_files.tcl $(RTL) $(SETUP) flow/$(DESIGN)/func_eco.tcl $(LIB)/synth_common.tcl $(LIB)/func_eco_probe.tcl -- yosys -c $(LIB)/func_eco_probe.tcl

# functional ECO on the routed base: the comparison writes the edit script, the ECO stage applies,
# places and routes it, then the finish and views of the base are made from its database
ECO_BASE ?= $(OUT)/6_finish/6_final.odb
# the base's finish is made first unless another base is named
eco-compare: eco-synth eco-probe $(if $(filter $(OUT)/6_finish/6_final.odb,$(ECO_BASE)),finish)
	@INPUT=$(ECO_BASE) REVISED=$(ECO_OUT)/1_synth/$(DESIGN).v PROBE=$(ECO_OUT)/1_probe/$(DESIGN).v $(STAGE) $(ECO_OUT)/5_compare func_eco_edits.tcl $(ECO_BASE) $(ECO_OUT)/1_synth/stamp $(ECO_OUT)/1_probe/stamp $(SETUP) flow/$(DESIGN)/func_eco.tcl $(LIB)/func_eco_compare.tcl $(LIB)/func_eco_netlist.py $(LIB)/func_eco_rectify.py -- $(OPENROAD) $(LIB)/func_eco_compare.tcl

func-eco: eco-compare
	@INPUT=$(ECO_BASE) EDITS=$(ECO_OUT)/5_compare/func_eco_edits.tcl $(STAGE) $(ECO_OUT)/5_func_eco 5_func_eco.odb $(ECO_BASE) $(ECO_OUT)/5_compare/stamp $(COMMON) $(LIB)/rc.tcl $(LIB)/extract.tcl $(LIB)/detail.tcl $(LIB)/scan.tcl $(LIB)/reroute.tcl $(LIB)/eco_route.tcl $(LIB)/func_eco.tcl flow/$(DESIGN)/func_eco.tcl -- $(OPENROAD) $(LIB)/func_eco.tcl

# setup touch-up of the ECO by threshold swaps on its routed database, no wire changed
func-vt: func-eco
	@INPUT=$(ECO_OUT)/5_func_eco/5_func_eco.odb SPEF=$(ECO_OUT)/5_func_eco/5_func_eco.spef $(STAGE) $(ECO_OUT)/5_func_vt 5_func_vt.odb $(ECO_OUT)/5_func_eco/stamp $(COMMON) $(LIB)/func_vt.tcl flow/$(DESIGN)/clock.tcl -- $(OPENROAD) $(LIB)/func_vt.tcl

eco-finish: func-vt
	@INPUT=$(ECO_OUT)/5_func_vt/5_func_vt.odb $(STAGE) $(ECO_OUT)/6_finish 6_final.gds $(ECO_OUT)/5_func_vt/stamp $(COMMON) $(LIB)/finish.tcl -- $(OPENROAD) $(LIB)/finish.tcl

eco-views: eco-finish
	@for corner in slow fast; do \
	  INPUT=$(ECO_OUT)/6_finish/6_final.odb CORNER=$$corner $(STAGE) $(ECO_OUT)/7_views_$$corner $(DESIGN)_$$corner.lib $(ECO_OUT)/6_finish/stamp $(COMMON) $(LIB)/rc.tcl $(LIB)/views.tcl $(LIB)/views_sdc.tcl -- $(OPENROAD) $(LIB)/views.tcl || exit 1; \
	done

# stand-in for sign-off's equivalence of the revision, which leaves the CRC registers undecided: every
# endpoint of the revision's final netlist proved against its resynthesized RTL
eco-equiv:
	python3 scripts/check_eco_equiv.py $(ECO_OUT)/6_finish/6_final.v $(ECO_OUT)/1_synth/$(DESIGN).v $(ECO_OUT)/checks/eco_equiv $(THREADS) $$(echo 'source $(SETUP); puts [dict get $$corner_libs slow]' | tclsh)

eco-signoff: eco-views
	signoff run signoff/$(DESIGN)_eco.toml -D base=$(patsubst build/%,%,$(OUT)) -D eco=$(patsubst build/%,%,$(ECO_OUT))
