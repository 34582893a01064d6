SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.NOTPARALLEL:

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

PARTITIONS := check_proc symbol_store
LEVELS := $(PARTITIONS) gldpc_decoder
STAGES := synth floorplan pdn global_place place placed_views cts route eco finish views

# INPUTS
# RTL lists come from each level's design file, or from rtl/ until it exists.
# SDC_DIR may point at scratch constraints while the committed ones are missing.
SDC_DIR ?= constraints
rtl_files = $(or $($(1)_RTL),$(if $(wildcard designs/$(1).json),$(shell jq -r '.files[]' designs/$(1).json),$(sort $(wildcard rtl/*.sv))))
sdc_file = $(SDC_DIR)/$(1).func.sdc
level_files = flow/platform.tcl flow/$(1)/settings.tcl
openroad_files = flow/load.tcl $(call level_files,$(1)) $(call sdc_file,$(1))

synth_inputs = flow/synth.tcl $(call level_files,$(1)) $(call rtl_files,$(1)) build/kit/kit.stamp
# The top reads a partition's routed views once they exist, and until then
# the views of its placement.
partition_views = $(foreach partition,$(PARTITIONS),\
  build/$(partition)/$(if $(wildcard build/$(partition)/views.stamp),views,placed_views).stamp)
floorplan_inputs = flow/floorplan.tcl flow/$(1)/floorplan.tcl $(call openroad_files,$(1)) build/$(1)/synth.stamp \
  $(if $(filter gldpc_decoder,$(1)),$(partition_views))
pdn_inputs = flow/pdn.tcl $(call openroad_files,$(1)) build/$(1)/floorplan.stamp
global_place_inputs = flow/global_place.tcl flow/scan.tcl flow/ports.tcl $(call openroad_files,$(1)) build/$(1)/pdn.stamp
place_inputs = flow/place.tcl flow/ports.tcl flow/image.py $(call openroad_files,$(1)) build/$(1)/global_place.stamp
placed_views_inputs = flow/views.tcl $(call openroad_files,$(1)) build/$(1)/place.stamp
cts_inputs = flow/cts.tcl flow/report.tcl flow/clock.tcl $(call openroad_files,$(1)) build/$(1)/place.stamp
route_inputs = flow/route.tcl flow/report.tcl $(call openroad_files,$(1)) build/$(1)/cts.stamp
eco_inputs = flow/eco.tcl flow/report.tcl flow/clock.tcl flow/vt_swap.tcl $(wildcard flow/$(1)/eco_repair.tcl) $(call openroad_files,$(1)) build/$(1)/route.stamp
finish_inputs = flow/finish.tcl flow/report.tcl flow/gds.py $(call openroad_files,$(1)) build/$(1)/eco.stamp
views_inputs = flow/views.tcl $(call openroad_files,$(1)) build/$(1)/finish.stamp

synth_command = LEVEL=$(1) RTL_FILES="$(call rtl_files,$(1))" yosys -c flow/synth.tcl
# Thread counts are pinned per level, since a run repeats exactly only at a
# fixed count. The partitions are built side by side (15 cores), the store,
# which takes the longer, at eleven; the top alone.
THREADS_check_proc ?= 4
THREADS_symbol_store ?= 11
THREADS_gldpc_decoder ?= 12
# The top's initial placement solves in parallel: at 12 threads four runs
# from one database gave four placements, and at one thread two runs gave
# the same one, in under a minute.
THREADS_gldpc_decoder_global_place ?= 1
openroad_command = LEVEL=$(1) SDC=$(call sdc_file,$(1)) openroad -no_init -exit -threads $(or $(THREADS_$(1)_$(2)),$(THREADS_$(1))) flow/$(2).tcl
floorplan_command = $(call openroad_command,$(1),floorplan)
pdn_command = $(call openroad_command,$(1),pdn)
global_place_command = $(call openroad_command,$(1),global_place)
place_command = $(call openroad_command,$(1),place) && LEVEL=$(1) klayout -b -r flow/image.py
cts_command = $(call openroad_command,$(1),cts)
route_command = $(call openroad_command,$(1),route)
eco_command = $(call openroad_command,$(1),eco) || { test $$? -eq 3 && ECO_PASS=2 $(call openroad_command,$(1),eco); }
finish_command = $(call openroad_command,$(1),finish) && LEVEL=$(1) klayout -b -r flow/gds.py

# Each corner's view is written in a session of its own. Views of the
# placement stand in for the routed ones, which they remove.
views_sessions = $(foreach corner,SS TT FF,\
  CORNER=$(corner) VIEW_SOURCE=$(2) $(call openroad_command,$(1),views) &&) true
placed_views_command = rm -f build/$(1)/views.stamp && $(call views_sessions,$(1),place)
views_command = $(call views_sessions,$(1),final)

# CONTENT STAMPS
# A stage runs again only when the sha256 of its inputs, the previous stage's
# stamp among them, differs from the one in its own stamp.
define stage_rule
$(1).$(2): build/$(1)/$(2).stamp

build/$(1)/$(2).stamp: FORCE
	@mkdir -p build/$(1)/reports build/$(1)/logs
	@sum=$$$$(sha256sum $$(call $(2)_inputs,$(1)) | sha256sum | cut -d' ' -f1); \
	if [ "$$$$sum" = "$$$$(cat $$@ 2>/dev/null)" ]; then \
	  echo "$(1).$(2) is up to date"; \
	else \
	  rm -f $$@; \
	  echo "$(1).$(2)"; \
	  start=$$$$(date +%s); \
	  ( $$(call $(2)_command,$(1)) ) > build/$(1)/logs/$(2).log 2>&1 || \
	    { tail -20 build/$(1)/logs/$(2).log; echo "$(1).$(2) failed, see build/$(1)/logs/$(2).log"; exit 1; }; \
	  echo "$(1).$(2) took $$$$(( $$$$(date +%s) - start )) s" | tee build/$(1)/reports/$(2)_runtime.txt; \
	  echo $$$$sum > $$@; \
	fi
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

# Stamps name their upstream stamps as prerequisites so that make builds them
# first; each recipe then decides by content whether to run.
$(foreach level,$(LEVELS),\
  $(eval build/$(level)/floorplan.stamp: build/$(level)/synth.stamp)\
  $(eval build/$(level)/pdn.stamp: build/$(level)/floorplan.stamp)\
  $(eval build/$(level)/global_place.stamp: build/$(level)/pdn.stamp)\
  $(eval build/$(level)/place.stamp: build/$(level)/global_place.stamp)\
  $(eval build/$(level)/placed_views.stamp: build/$(level)/place.stamp)\
  $(eval build/$(level)/cts.stamp: build/$(level)/place.stamp)\
  $(eval build/$(level)/route.stamp: build/$(level)/cts.stamp)\
  $(eval build/$(level)/eco.stamp: build/$(level)/route.stamp)\
  $(eval build/$(level)/finish.stamp: build/$(level)/eco.stamp)\
  $(eval build/$(level)/views.stamp: build/$(level)/finish.stamp))
build/gldpc_decoder/floorplan.stamp: $(partition_views)
$(foreach level,$(LEVELS),$(eval build/$(level)/synth.stamp: build/kit/kit.stamp))

# KIT
# The Liberty files are unzipped once for Yosys and ABC.
build/kit/kit.stamp:
	@mkdir -p build/kit/lib
	@for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_{RVT,LVT,SLVT}_{SS,FF,TT}_nldm_211120.lib.gz \
	            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_{RVT,LVT,SLVT}_{SS,FF,TT}_nldm_220122.lib.gz; do \
	  gunzip -c $$lib > build/kit/lib/$$(basename $$lib .gz); \
	done
	@ls build/kit/lib | sha256sum > $@

# LEVELS
$(PARTITIONS): %: %.views
gldpc_decoder: gldpc_decoder.finish
all: $(LEVELS)

# HAND-OFF
# Every level's views for chip integration, written from its finished build
# into build/handoff/REVISION/LEVEL, without rebuilding any stage. Revision
# A is the frozen design's own build. Revision B's databases come from the
# ECO targets check_proc_b and gldpc_decoder_b; the store has no ECO and
# keeps revision A's.
REVISION ?= A
A_BUILD_check_proc := build/check_proc
A_BUILD_symbol_store := build/symbol_store
A_BUILD_gldpc_decoder := build/gldpc_decoder
B_BUILD_check_proc ?= build/check_proc_b
B_BUILD_symbol_store ?= build/symbol_store
B_BUILD_gldpc_decoder ?= build/gldpc_decoder_b

handoff_root = build/handoff/$(REVISION)
handoff_build = $($(REVISION)_BUILD_$(1))
handoff_session = LEVEL=$(1) REVISION=$(REVISION) BUILD_DIR=$(call handoff_build,$(1)) HANDOFF_ROOT=$(handoff_root) \
  HANDOFF_STEP=$(2) $(3) openroad -no_init -exit -threads 4 flow/handoff.tcl >> $(handoff_root)/logs/$(1).log 2>&1 || \
  { tail -20 $(handoff_root)/logs/$(1).log; echo "handoff.$(1) failed, see $(handoff_root)/logs/$(1).log"; exit 1; }

define handoff_sources
handoff_sources.$(1): handoff_revision
	@build='$(call handoff_build,$(1))'; \
	if [ -z "$$$$build" ]; then \
	  echo "revision $(REVISION) names no build of $(1): set $(REVISION)_BUILD_$(1) to its finished folder"; exit 1; \
	fi; \
	for file in final.odb final.v final.spef final.gds; do \
	  [ -f "$$$$build/$$$$file" ] || { echo "$$$$build/$$$$file is missing: $(1) is not finished"; exit 1; }; \
	done
endef

# The views stage runs unchanged in a folder of its own, whose build/ links
# to the revision's finished database and, at the top, to the partitions'
# hand-off views, so that nothing is written into a level's build. Its
# copies are links there, which the last step follows. The arrivals of both
# modes give the stand-alone SDCs.
handoff_stage = $(handoff_root)/stage/$(1)

define handoff_rule
handoff.$(1): $(addprefix handoff_sources.,$(LEVELS))
	@echo "handoff.$(1) of revision $(REVISION)"
	@rm -rf $(handoff_root)/$(1) $(handoff_root)/work/$(1) $(call handoff_stage,$(1)) $(handoff_root)/logs/$(1).log
	@mkdir -p $(handoff_root)/logs $(handoff_root)/$(1) $(call handoff_stage,$(1))/build/$(1)/views $(call handoff_stage,$(1))/build/$(1)/reports
	@ln -s $(abspath flow) $(call handoff_stage,$(1))/flow
	@ln -s $(abspath build/kit) $(call handoff_stage,$(1))/build/kit
	@for file in final.odb final.spef final.v final.gds; do \
	  ln -s $(abspath $(call handoff_build,$(1)))/$$$$file $(call handoff_stage,$(1))/build/$(1)/$$$$file; \
	done
	$(if $(filter gldpc_decoder,$(1)),@for partition in $(PARTITIONS); do \
	  mkdir -p $(call handoff_stage,$(1))/build/$$$$partition; \
	  ln -s $(abspath $(handoff_root))/$$$$partition $(call handoff_stage,$(1))/build/$$$$partition/views; \
	done)
	@for corner in SS TT FF; do \
	  ( cd $(call handoff_stage,$(1)) && LEVEL=$(1) CORNER=$$$$corner VIEW_SOURCE=final SDC=$(abspath $(call sdc_file,$(1))) \
	    openroad -no_init -exit -threads 4 flow/views.tcl ) >> $(handoff_root)/logs/$(1).log 2>&1 || \
	  { tail -20 $(handoff_root)/logs/$(1).log; echo "handoff.$(1) failed, see $(handoff_root)/logs/$(1).log"; exit 1; }; \
	done
	@for mode in func shift; do for corner in SS FF; do \
	  $$(call handoff_session,$(1),arrival,MODE=$$$$mode CORNER=$$$$corner SDC=$(SDC_DIR)/$(1).$$$$mode.sdc); \
	done; done
	@$$(call handoff_session,$(1),sdc,SDCS="$(SDC_DIR)/$(1).func.sdc $(SDC_DIR)/$(1).shift.sdc")
	@cd $(call handoff_stage,$(1))/build/$(1)/views && \
	  cp -L $(1).gds $(1).lef $(1).v $(foreach corner,SS TT FF,$(1)_$(corner).lib $(1)_$(corner).spef) $(abspath $(handoff_root))/$(1)/
	@ls -l $(handoff_root)/$(1)
endef

handoff_revision:
	@case "$(REVISION)" in A|B) ;; *) echo "REVISION is A or B, not $(REVISION)"; exit 1 ;; esac

$(foreach level,$(LEVELS),$(eval $(call handoff_sources,$(level)))$(eval $(call handoff_rule,$(level))))
handoff.gldpc_decoder: $(addprefix handoff.,$(PARTITIONS))
handoff: $(addprefix handoff.,$(LEVELS))

.PHONY: handoff handoff_revision $(addprefix handoff.,$(LEVELS)) $(addprefix handoff_sources.,$(LEVELS))

# MODEL AND SIGN-OFF
model:
	$(MAKE) -C model/murphi

# The project's own checks, one a word, each run from the project's root,
# on revision A and then on revision B's netlists where it differs.
project_checks = "python3 scripts/check_uncertainty.py constraints/*.sdc" \
  scripts/sim_fourstate scripts/sim_scan_shift \
  "openroad -exit -no_splash scripts/flat_timing.tcl" \
  "openroad -exit -no_splash scripts/check_targets.tcl" \
  $(foreach level,$(LEVELS),"LEVEL=$(level) openroad -exit -no_splash scripts/check_floorplan.tcl") \
  "scripts/sim_scan_shift --netlist check_proc=build/check_proc_b/final.v \
    --netlist gldpc_decoder=build/gldpc_decoder_b/final.v --out build/ownchecks/scan_b" \
  "FLAT_BUILD_check_proc=build/check_proc_b FLAT_BUILD_gldpc_decoder=build/gldpc_decoder_b \
    OUT_DIR=build/ownchecks/flat_timing_b openroad -exit -no_splash scripts/flat_timing.tcl" \
  "openroad -exit -no_splash scripts/register_file_slack.tcl" \
  "RF_LEVELS=check_proc RF_BUILD_check_proc=build/check_proc_b \
    OUT_DIR=build/ownchecks/register_file_slack_b openroad -exit -no_splash scripts/register_file_slack.tcl"

# Every level is built and written out, each is signed off and every project
# check runs; only then does a failure among them fail the target. The
# partitions are built side by side; their sign-off runs go beside the top's
# build, and the top's beside revision B's ECOs. Revision B's top reads
# check_proc_b's report, so check_proc_b is signed off first. Each step's
# start and end go into build/signoff.times. Make runs a line that names
# $(MAKE) even under -n, and here the sign-off runs share such lines: do
# not dry-run this target.
SIGNOFF_JOBS ?= 2
signoff_mark = echo "$$(date -u +%FT%TZ) $(1)" >> build/signoff.times
signoff_config = { $(call signoff_mark,start signoff/$(1)); \
  signoff run -j $(2) --record signoff/$(1).toml > build/signoff_$(1).log 2>&1 || echo "signoff/$(1)" >> build/signoff.failed; \
  $(call signoff_mark,end signoff/$(1)); tail -1 build/signoff_$(1).log; }

signoff:
	@mkdir -p build && rm -f build/signoff.failed build/signoff.times
	@$(call signoff_mark,start)
	@$(MAKE) build/kit/kit.stamp
	@for level in $(PARTITIONS); do \
	  ( $(call signoff_mark,start $$level); \
	    $(MAKE) $$level.views > build/$$level.make.log 2>&1 || echo "$$level" >> build/signoff.failed; \
	    $(call signoff_mark,end $$level); tail -5 build/$$level.make.log ) & \
	done; wait
	@( $(call signoff_mark,start gldpc_decoder); \
	  $(MAKE) gldpc_decoder.views > build/gldpc_decoder.make.log 2>&1 || echo "gldpc_decoder" >> build/signoff.failed; \
	  $(call signoff_mark,end gldpc_decoder); tail -5 build/gldpc_decoder.make.log ) & \
	for config in $(PARTITIONS); do $(call signoff_config,$$config,$(SIGNOFF_JOBS)); done; wait
	@( $(call signoff_mark,start revision B); \
	  $(MAKE) gldpc_decoder_b > build/revision_b.make.log 2>&1 || echo "revision B" >> build/signoff.failed; \
	  $(call signoff_mark,end revision B); tail -5 build/revision_b.make.log ) & \
	$(call signoff_config,gldpc_decoder,4); wait
	@$(call signoff_config,check_proc_b,8)
	@$(call signoff_config,gldpc_decoder_b,8)
	@for check in $(project_checks); do \
	  $(call signoff_mark,start $$check); \
	  eval "$$check" > build/check.log 2>&1 || echo "$$check" >> build/signoff.failed; \
	  tail -3 build/check.log; \
	done
	@$(call signoff_mark,end)
	@if [ -s build/signoff.failed ]; then echo "make signoff failed:"; cat build/signoff.failed; exit 1; fi

# REVISION B
# Revision B is revision A's RTL and bench with the ECO patches applied to a
# copy, so rtl/ and tb/ keep building revision A. Patches apply exactly
# (no fuzz), and a hunk that does not apply stops the target.
REVB_SOURCE := build/revb/src

revb_rtl:
	@rm -rf $(REVB_SOURCE)
	@mkdir -p $(REVB_SOURCE)
	@cp -r rtl tb $(REVB_SOURCE)/
	@for eco in eco/*.patch; do \
	  patch -d $(REVB_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$eco \
	    || { echo "$$eco does not apply to rtl/ and tb/"; exit 1; }; \
	done

# REVISION B LAYOUT
# Each changed level is an ECO on revision A's finished database, which it
# reads and never writes. The patched RTL is synthesized by the synth stage's
# script in a folder whose build/LEVEL is build/LEVEL_b, the patch is traced
# from that netlist to revision A's final one, and the ECO writes the
# placed database; its detailed route runs in a session of its own, which
# exits with code 3 where the incremental route stops on a pin without an
# access point, and make then starts the full route in a new session
# (flow/eco_b_route.tcl). That session writes the routed database and the
# threshold voltage swaps that hold needs on its extracted wires. The final
# database, netlist and SPEF, GDS and the check processor's views come from
# the finish, GDS and views stages' scripts, run unchanged in the same kind
# of folder under build/revb/stage. The top's GDS takes check_proc_b's layout
# and the symbol store's.
# The top's ECO routes the whole top again, which takes over an hour at
# four threads; the top's sign-off runs beside it at four jobs.
ECO_B_THREADS_check_proc ?= 4
ECO_B_THREADS_gldpc_decoder ?= 10
eco_b_stage = build/revb/stage/$(1)
eco_b_libraries = $(wildcard build/kit/lib/*_SS_*.lib) \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(if $(filter gldpc_decoder,$(1)),$(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition)_SS.lib))
eco_b_log = build/$(1)_b/logs/$(2).log
eco_b_step = ( $(2) ) > $(call eco_b_log,$(1),$(3)) 2>&1 || \
  { tail -20 $(call eco_b_log,$(1),$(3)); echo "$(1)_b.$(3) failed, see $(call eco_b_log,$(1),$(3))"; exit 1; }

define eco_b_rule
$(1)_b: revb_rtl build/$(1)/finish.stamp $(if $(filter gldpc_decoder,$(1)),check_proc_b)
	@echo "$(1)_b"
	@rm -rf build/$(1)_b $(call eco_b_stage,$(1))
	@mkdir -p build/$(1)_b/logs build/$(1)_b/reports $(call eco_b_stage,$(1))/build
	@ln -s $(abspath flow) $(call eco_b_stage,$(1))/flow
	@ln -s $(abspath build/kit) $(call eco_b_stage,$(1))/build/kit
	@ln -s $(abspath build/$(1)_b) $(call eco_b_stage,$(1))/build/$(1)
	$(if $(filter gldpc_decoder,$(1)),@ln -s $(abspath build/check_proc_b) $(call eco_b_stage,$(1))/build/check_proc && \
	  ln -s $(abspath build/symbol_store) $(call eco_b_stage,$(1))/build/symbol_store)
	@$$(call eco_b_step,$(1),cd $(call eco_b_stage,$(1)) && LEVEL=$(1) \
	  RTL_FILES="$$(addprefix $(abspath .)/,$$(shell jq -r '.files[]' designs/$(1)_b.json))" yosys -c flow/synth.tcl,synth)
	@$$(call eco_b_step,$(1),python3 flow/eco_patch.py --top $(1) --revision-a build/$(1)/final.v \
	  --revision-b build/$(1)_b/synth.v --liberty $(call eco_b_libraries,$(1)) --out build/$(1)_b/patch.tcl,patch)
	@$$(call eco_b_step,$(1),LEVEL=$(1) SDC=$(call sdc_file,$(1)) ECO_THREADS=$(ECO_B_THREADS_$(1)) \
	  openroad -no_init -exit -threads $(ECO_B_THREADS_$(1)) flow/eco_b.tcl,eco)
	@$$(call eco_b_step,$(1),export LEVEL=$(1) SDC=$(call sdc_file,$(1)) ECO_THREADS=$(ECO_B_THREADS_$(1)); \
	  ROUTE_MODE=incremental openroad -no_init -exit -threads $(ECO_B_THREADS_$(1)) flow/eco_b_route.tcl || \
	  { test $$$$? -eq 3 && ROUTE_MODE=full openroad -no_init -exit -threads $(ECO_B_THREADS_$(1)) flow/eco_b_route.tcl; },route)
	@$$(call eco_b_step,$(1),cd $(call eco_b_stage,$(1)) && LEVEL=$(1) SDC=$(abspath $(call sdc_file,$(1))) \
	  openroad -no_init -exit -threads $(ECO_B_THREADS_$(1)) flow/finish.tcl,finish)
	@$$(call eco_b_step,$(1),cd $(call eco_b_stage,$(1)) && LEVEL=$(1) klayout -b -r flow/gds.py,gds)
	$(if $(filter check_proc,$(1)),@for corner in SS TT FF; do \
	  $$(call eco_b_step,$(1),cd $(call eco_b_stage,$(1)) && LEVEL=$(1) CORNER=$$$$corner VIEW_SOURCE=final \
	    SDC=$(abspath $(call sdc_file,$(1))) openroad -no_init -exit -threads $(ECO_B_THREADS_$(1)) flow/views.tcl,views_$$$$corner); \
	done)
	@cat build/$(1)_b/reports/eco_b.txt
endef

$(foreach level,check_proc gldpc_decoder,$(eval $(call eco_b_rule,$(level))))

FORCE:

.PHONY: all model signoff revb_rtl check_proc_b gldpc_decoder_b FORCE $(LEVELS) $(foreach level,$(LEVELS),$(addprefix $(level).,$(STAGES)))
