FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad

# TOP_LEVEL names the level's flow folder, build folder and bump file; the module stays acl_top.
TOP_LEVEL ?= acl_top
TOP_WORK ?= $(CURDIR)/build/$(TOP_LEVEL)
TOP_CORES ?= 8
TOP_PLAN = $(TOP_WORK)/plan
TOP_RESULTS = $(TOP_WORK)/results/asap7/$(TOP_LEVEL)/base
TOP_VIEWS = $(if $(ACL_VIEWS),$(ACL_VIEWS),$(CURDIR)/build/views)

include flow/patch.mk

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform overwrites DONT_USE_CELLS,
# so the whole list is given here. Of the platform's weak xp cells, the HB delay cells stay usable:
# ring_clk's 120 ps hold uncertainty needs about that much delay on every link of its scan chain,
# which took about six BUFx2 a link.
TOP_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* HAxp5_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Instances that the floorplan places by region
TOP_PT_STAGE1 ?= u_pt_stage1.*
TOP_PT_STAGE2 ?= u_pt_stage2.*
TOP_RING_STOP ?= u_ring_stop.*

TOP_FLOW = $(MAKE) -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(TOP_LEVEL)/config.mk \
	WORK_HOME=$(TOP_WORK) \
	ACL_VIEWS=$(TOP_VIEWS) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-plan top-floorplan top-bumps top-place top-timing top-cts top-grt top-route top-final top-eco top-patch

top-synth:
	$(TOP_FLOW) synth

top-plan: top-synth
	$(PYTHON) flow/acl_top/floorplan.py --views $(TOP_VIEWS) --out $(TOP_PLAN) \
		--stage1 '$(TOP_PT_STAGE1)' --stage2 '$(TOP_PT_STAGE2)' --ring '$(TOP_RING_STOP)'$(if $(TOP_PLAN_ARGS), $(TOP_PLAN_ARGS))

top-floorplan: top-plan
	$(TOP_FLOW) floorplan
	$(MAKE) -f flow/top.mk top-bumps

top-bumps:
	ODB=$(TOP_RESULTS)/2_floorplan.odb STRAPS=$(TOP_PLAN)/straps.txt \
		$(OPENROAD) -no_init -exit flow/acl_top/dump_straps.tcl > $(TOP_PLAN)/dump_straps.log 2>&1
	$(PYTHON) flow/acl_top/bumps.py --area $(TOP_PLAN)/area.mk --straps $(TOP_PLAN)/straps.txt --out $(TOP_PLAN) \
		--signoff signoff/$(TOP_LEVEL).bumps.toml
	ODB=$(TOP_RESULTS)/2_floorplan.odb SOURCES=$(TOP_PLAN)/sources.toml \
		$(OPENROAD) -no_init -exit flow/acl_top/check_sources.tcl

top-place: top-floorplan
	$(TOP_FLOW) place

# CLOCK TREE, ROUTING AND GDS
top-cts:
	$(TOP_FLOW) cts

top-grt:
	$(TOP_FLOW) $(TOP_RESULTS)/5_1_grt.odb

top-route:
	$(TOP_FLOW) route

top-final:
	$(TOP_FLOW) finish
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/

# An ECO round on the routed database, as for the partitions (flow/common/eco.tcl).
TOP_ECO = $(TOP_WORK)/results/asap7/$(TOP_LEVEL)/eco

top-eco:
	mkdir -p $(TOP_ECO)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO)/6_eco_in.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_eco_in.sdc
	$(TOP_FLOW) FLOW_VARIANT=eco ECO_PORT_BUFFER=BUFx2_ASAP7_75t_L ECO_HOLD_BUFFER_PS=15 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L ECO_SDC=$(CURDIR)/constraints/acl_top.sdc \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco run
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	for file in odb gds spef v sdc def; do cp $(TOP_ECO)/6_final.$$file $(TOP_RESULTS)/6_final.$$file; done
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/

# A patch on the routed database, as for the partitions (flow/patch.mk).
TOP_PATCH = $(TOP_WORK)/results/asap7/$(TOP_LEVEL)/patch

# HEAVY_LOCK (set by make signoff) keeps the round's detailed routing apart from other steps of
# over 20 GB.
HEAVY_LOCK ?=

# Weak buffers on missed setup paths go one drive up at the top (flow/patch.mk). A clock net that
# the patch routes again goes on M4 and above: A04's tree had a 183 um net on the low layers with
# 102 ps of wire delay and 310 ps of slew.
# An output port that misses its setup target gets its driving cell and output inverter beside it
# when they stand over TOP_PORT_REACH_UM away (scripts/eco_plan.py --port-reach). Global placement
# leaves some pt_out drivers in the channel west of u_slice2, about 190 um from their ports on the
# east edge (A04's pt_out[100], A05's pt_out[123], [115] and [213]); within 50 um a port's wire
# takes a few ps.
TOP_PORT_REACH_UM ?= 50
# The partitions' views limit each output to the load that their SDCs give (::acl_output_load,
# 30 fF) and each data input to their input slew (::acl_input_slew, 160 ps); the round splits a
# top net near either (ECO_CAP_LIMIT_FF, ECO_PIN_SLEW_LIMIT_PS). A05's u_slice3/lu_chunk[51]
# read 160.6 ps at SS.
TOP_VIEW_CAP_LIMIT_FF ?= 30
TOP_VIEW_SLEW_LIMIT_PS ?= 160
# The round reroutes every net near its edits, and a rerouted net's load changes: E28's round took
# u_result.win_priority[24] (200 um from u_slice0/win_priority[0]) from 28.1 to 30.5 fF. A
# partition output over 90% of the views' limit is split, which leaves 3 fF for that.
TOP_CAP_FRACTION = 0.9
# Hold inside the top keeps 5 ps at FF, since the top keeps at least the +3.1 ps of release 1.1
# and the round's reroutes move a few paths by a ps or two (E28: +2.26 ps on a spare scan path
# that the plan had read at +2.32 ps and left alone at a keep of 0).
TOP_HOLD_KEEP_INSIDE_PS = 5
# Sign-off holds each register on a port path to within 5% of the period (44.4 ps) of the mean
# clock arrival, at every corner. A07 left four of 1,305 over at SS after routing, each behind a
# delay buffer of the balance (u_config.cfg_sel[3] at 58 ps, on a retapped leaf with four, which
# the estimate at the tree had put 10 ps after the free registers). For a port register over 80%
# of the limit from the mean, the round takes out the delay buffer nearest it, or moves its clock
# pin to a leaf of its tree within 40 um that lies nearer the mean: the first move that brings it
# within TOP_SKEW_TARGET_PS and that the moved registers' slacks allow, with hold buffers where
# the move takes a hold path under 8 ps (flow/common/eco_slacks.tcl, scripts/eco_plan.py).
TOP_SKEW_FRACTION ?= 0.8
TOP_SKEW_VARS = ECO_SKEW_CLOCK=clk ECO_SKEW_LIMIT_PS=44.44 ECO_SKEW_FRACTION=$(TOP_SKEW_FRACTION) ECO_SKEW_REACH_UM=40 ECO_SKEW_HOLD_KEEP_PS=8
# Settings of a level's own for both slack sessions of the round (ECO_SDC_AFTER_SPEF for D2, see
# flow/common/eco_slacks.tcl); none for release 1.2.
TOP_PATCH_SLACK_VARS ?=
TOP_SKEW_TARGET_PS = 35.5
top-patch: PATCH_WEAK_DELAY_PS = 80
top-patch:
	rm -rf $(TOP_PATCH)
	mkdir -p $(TOP_PATCH)
	for file in odb sdc spef; do cp $(TOP_RESULTS)/6_final.$$file $(TOP_PATCH)/6_eco_in.$$file; done
	$(TOP_FLOW) FLOW_VARIANT=patch ECO_SDC=$(CURDIR)/constraints/acl_top.sdc ECO_CORNER=slow \
		ECO_SLACK_OUT=$(TOP_PATCH)/slacks_slow.txt $(PATCH_SLACK_VARS)$(if $(TOP_PATCH_SLACK_VARS), $(TOP_PATCH_SLACK_VARS)) $(TOP_SKEW_VARS) ECO_CAP_FRACTION=$(TOP_CAP_FRACTION) ECO_CAP_LIMIT_FF=$(TOP_VIEW_CAP_LIMIT_FF) ECO_PIN_SLEW_LIMIT_PS=$(TOP_VIEW_SLEW_LIMIT_PS) \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_slacks.tcl RUN_LOG_NAME_STEM=patch_slacks_slow run
	$(TOP_FLOW) FLOW_VARIANT=patch ECO_SDC=$(CURDIR)/constraints/acl_top.sdc ECO_CORNER=fast \
		ECO_SLACK_OUT=$(TOP_PATCH)/slacks_fast.txt $(PATCH_SLACK_VARS)$(if $(TOP_PATCH_SLACK_VARS), $(TOP_PATCH_SLACK_VARS)) $(TOP_SKEW_VARS) ECO_SETUP_FILE=$(TOP_PATCH)/slacks_slow.txt \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_slacks.tcl RUN_LOG_NAME_STEM=patch_slacks_fast run
	$(PYTHON) scripts/eco_plan.py $(PATCH_PLAN_ARGS) --hold-keep-inside $(TOP_HOLD_KEEP_INSIDE_PS) --port-reach $(TOP_PORT_REACH_UM) --skew-target $(TOP_SKEW_TARGET_PS) $(patsubst %,--moves %,$(wildcard flow/acl_top/eco_moves.txt)) --database $(TOP_PATCH)/6_eco_in.odb \
		--slow $(TOP_PATCH)/slacks_slow.txt \
		--fast $(TOP_PATCH)/slacks_fast.txt --out $(TOP_PATCH)/plan.txt
	$(HEAVY_LOCK) $(TOP_FLOW) FLOW_VARIANT=patch ECO_PLAN=$(TOP_PATCH)/plan.txt ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L ECO_REPEATER=BUFx4_ASAP7_75t_L ECO_NEIGHBOUR_HALO_UM=5 ECO_PAD_SITES=1 \
		ECO_REROUTE_PINS=$(CURDIR)/flow/acl_top/eco_reroute_pins.txt ECO_ROUTE_TRIES=3 MIN_CLK_ROUTING_LAYER=M4 \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_patch.tcl RUN_LOG_NAME_STEM=patch run
	$(TOP_FLOW) FLOW_VARIANT=patch do-6_report do-gds
	for file in odb gds spef v def; do cp $(TOP_PATCH)/6_final.$$file $(TOP_RESULTS)/6_final.$$file; done
	cp $(TOP_PATCH)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/

# SECOND ROUND: A LEAF DELAYED
# A second round with the level's own plan (flow/acl_top/skew_plan.txt), after the first: the same
# patch script, without a planning session. After A08's first round, sign-off read 11 port
# registers of u_pt_stage2 on clkbuf_leaf_88_clk_regs up to 61.1 ps before the mean clock arrival
# at SS (u_pt_stage2.q[213] at 419.8 ps, mean 480.9 ps, limit 44.4 ps) and 46.4 ps at TT. The leaf
# hangs from clkbuf_4_9_0_clk_regs, whose branch has two repeaters fewer than the port registers'
# mean. The first round's planner moves single registers to other leaves, and for these it found no
# move that keeps hold on their scan inputs, since each one's scan predecessor is on the same early
# leaf. The plan delays the whole leaf by three BUFx2 (about 64 ps at SS), which leaves their scan
# paths as they are. The leaf also drives four clock buffers (gate_clock_*) that feed the leaves
# 84, 86, 96 and 108; those take their clock from the first of the three BUFx2, which keeps them
# near their earlier arrival. Delayed with the leaf, their 56 port registers ran up to 70.5 ps late.
TOP_SKEW = $(TOP_WORK)/results/asap7/$(TOP_LEVEL)/skew
top-skew:
	rm -rf $(TOP_SKEW)
	mkdir -p $(TOP_SKEW)
	for file in odb sdc spef; do cp $(TOP_RESULTS)/6_final.$$file $(TOP_SKEW)/6_eco_in.$$file; done
	$(HEAVY_LOCK) $(TOP_FLOW) FLOW_VARIANT=skew ECO_NAME=eco_skew ECO_PLAN=$(CURDIR)/flow/acl_top/skew_plan.txt ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L ECO_REPEATER=BUFx4_ASAP7_75t_L ECO_NEIGHBOUR_HALO_UM=5 ECO_PAD_SITES=1 \
		ECO_ROUTE_TRIES=3 MIN_CLK_ROUTING_LAYER=M4 \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_patch.tcl RUN_LOG_NAME_STEM=skew run
	$(TOP_FLOW) FLOW_VARIANT=skew do-6_report do-gds
	for file in odb gds spef v def; do cp $(TOP_SKEW)/6_final.$$file $(TOP_RESULTS)/6_final.$$file; done
	cp $(TOP_SKEW)/6_1_fill.sdc $(TOP_RESULTS)/6_final.sdc
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/

TOP_TIMING_ODB ?= $(TOP_RESULTS)/3_place.odb
TOP_TIMING_CORNER ?= slow

top-timing:
	$(TOP_FLOW) run RUN_SCRIPT=$(if $(TOP_TIMING_SCRIPT),$(TOP_TIMING_SCRIPT),$(CURDIR)/flow/acl_top/report_timing.tcl) RUN_LOG_NAME_STEM=top_timing_$(TOP_TIMING_CORNER) \
		ODB=$(TOP_TIMING_ODB) TIMING_CORNER=$(TOP_TIMING_CORNER)

top-congestion:
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/acl_top/congestion.tcl RUN_LOG_NAME_STEM=congestion_3_place \
		ODB=$(TOP_TIMING_ODB)
