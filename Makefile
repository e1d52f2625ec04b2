# Edge-scoring card build and test
SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON ?= python3
PYTEST ?= $(PYTHON) -m pytest
PYTHON_BIN := $(dir $(shell command -v $(PYTHON)))
TOP    := sddmm_top

# Sources
PKGS    := $(sort $(wildcard rtl/*/*_pkg.sv))
RTL     := $(filter-out $(PKGS),$(sort $(wildcard rtl/*/*.sv)))
PRIMS   := $(sort $(wildcard tests/tb/prims/*.v))
TB_LIBS := $(sort $(wildcard tests/tb/models/*.sv tests/tb/models/*.v))

# The stub stands in until the real engine is in the tree
ENGINE  := $(wildcard rtl/*/sddmm_engine.sv)
DEFINES ?= $(if $(ENGINE),,ENGINE_STUB)

# Testbenches, each tests/tb/NAME.sv with top module NAME
TB_ICARUS    := tb_reset_ctrl tb_clock_gen tb_top_smoke tb_eth tb_async_fifo tb_mem_hub tb_sdram \
                tb_control tb_result_path tb_secded tb_score_datapath tb_tile_scheduler tb_dp16kd \
                tb_response_queue tb_flash tb_async_fifo_block tb_alu54b tb_sdram_power_up tb_frame_fifo
TB_VERILATOR := tb_top tb_dp16kd_verilator tb_score_datapath_verilator tb_rate tb_result_path_verilator \
                tb_sdram_power_up_verilator
# Testbench files that another testbench instantiates
TB_SOURCES_tb_async_fifo_block := tests/tb/tb_async_fifo.sv
TB_SOURCES_tb_dp16kd_verilator := tests/tb/tb_dp16kd.sv
TB_SOURCES_tb_score_datapath_verilator := tests/tb/tb_score_datapath.sv
TB_SOURCES_tb_result_path_verilator := tests/tb/tb_result_path.sv
TB_SOURCES_tb_sdram_power_up_verilator := tests/tb/tb_sdram_power_up.sv
# The device configures every flip-flop without a set value to zero, and
# the four-state run of the result path leaves its tile registers unknown
# until a tile uses them. The two-state build runs the same cases from that
# power-up state, and it runs whenever the four-state one does.
TB_FLAGS_tb_result_path_verilator := --x-initial 0
TB_POWER_UP_tb_result_path := tb_result_path_verilator
# The SDRAM power-up run in Icarus leaves the registers of its controllers
# unknown, except init_state in eight of them. Its twin draws a random
# power-up state for every register without an initial value, in each of
# its 64 controllers.
TB_POWER_UP_tb_sdram_power_up := tb_sdram_power_up_verilator
TB_FLAGS_tb_sdram_power_up_verilator := --x-initial unique
TB_ARGS_tb_sdram_power_up_verilator  := +verilator+rand+reset+2 +verilator+seed+1
TB_POWER_UP := $(foreach tb,$(TB_ICARUS),$(TB_POWER_UP_$(tb)))
# Further Verilator options and run arguments of a testbench. tb_rate takes
# its instance of the top level from build/rate and writes its own case.
TB_FLAGS_tb_rate := -Ibuild/rate -CFLAGS -O2
TB_ARGS_tb_rate  := +rate_prepare=smoke +top_case=build/rate/smoke +top_log=build/test/tb_rate.log

# Time limits in seconds. CI runs its checks side by side on a machine that
# other runs share, where a 3-minute testbench was seen to take 10 minutes.
TB_TIMEOUT    ?= 1200
SYNTH_TIMEOUT ?= 3600

# Checks side by side in make ci and make full, C++ compile jobs of a
# Verilator build, planted-fault rows side by side
CI_JOBS        ?= $(shell nproc)
VERILATOR_JOBS ?= 4
MUTANT_JOBS    ?= 4

RESULTS := build/results.txt
LOG_DIR := build/logs
export RESULTS LOG_DIR
CHECK := tools/run_check.sh

.PHONY: all ci lint pins frozen docs test test-issue test-top-long test-model test-tools test-tb synth pack pnr full ooc model multiboot clean
all: ci

# Checks in the order make -j starts them, longest first. Top-level runs
# that wait for their build start once every other goal has started, in the
# order of TOP_FIRST and then of test-top-long.
TOP_FIRST := top-residual_passes top-residual_core_reset top-sdr_reset_twice top-tx_reset top-sdr_reset_a \
             top-sdr_reset_probe top-board_reset top-reset_resume top-sdr_reset top-flash_watchdog \
             top-sdr_reset_b top-core_reset_pass top-ecc_crowded top-link_open top-lost_flags top-flash_survive
CI_CHECKS = tb-tb_score_datapath synth mutants-ci boundary test-tools tb-tb_tile_scheduler tb-tb_top_smoke \
            tb-tb_sdram netlist-sdram $(TOP_FIRST) test-top-long tb-tb_top mutants-selftest pack test-issue test-model lint \
            test-tb pins frozen docs

# Every verdict that CI must record. summary.sh fails a missing one, which
# is how a check skipped after a failed prerequisite shows.
CI_VERDICTS = $(addprefix lint-,$(LINT_MODULES)) pinplan frozen docs port-table pytest-model pytest-tools \
              $(foreach tb,$(TB_ICARUS) $(TB_VERILATOR),build-$(tb) $(tb)) issue-trace \
              $(addprefix tb_top_,$(TOP_SCRIPTS)) $(addprefix tb_,$(TOP_CASES) $(subst .,_,$(TOP_CASE_SCRIPTS))) \
              synth pack mutants-selftest mutants boundary netlist-sdram

# Update the synthesis stamp before the parallel run. make -j returns to a
# target whose prerequisite finished only after it has started every other
# goal, so a stamp made inside the run would hold synthesis back by minutes.
ci:
	@rm -f $(RESULTS)
	@$(MAKE) --no-print-directory build/synth/inputs.sha build/test/tb_top.sha
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) STAMPED=1 $(CI_CHECKS) || true
	@tools/summary.sh $(RESULTS) $(CI_VERDICTS)

# Lint the top level, then every module on its own so that units outside
# the current hierarchy are linted too
VERILATOR_LINT := verilator --lint-only -Wall --timing --timescale 1ns/1ps \
  $(addprefix -D,$(DEFINES)) flow/lint.vlt $(PKGS) $(RTL) $(PRIMS)
MODULES := $(notdir $(basename $(RTL)))
LINT_MODULES := $(TOP) $(filter-out $(TOP) sddmm_engine_stub,$(MODULES))

lint: $(addprefix lint-,$(LINT_MODULES))

$(addprefix lint-,$(LINT_MODULES)): lint-%:
	@$(CHECK) lint-$* 900 -- $(VERILATOR_LINT) --top-module $*

# Documents parse without warnings
docs:
	@failed=0; \
	$(CHECK) --summary docs 120 -- $(PYTHON) tools/check_docs.py doc || failed=1; \
	$(CHECK) --summary port-table 60 -- $(PYTHON) tools/port_table.py --check || failed=1; \
	exit $$failed

# Pin plan against the device database, and the LPF against the plan
pins:
	@$(CHECK) --summary pinplan 120 -- $(PYTHON) tools/pinplan.py --check

# Pins, I/O settings and clocks against release 1.0
frozen:
	@$(CHECK) --summary frozen 120 -- $(PYTHON) tools/check_frozen.py

# Python model and tool tests, then the testbenches
test: test-model test-tools test-tb test-issue test-top-long

test-model:
	@$(CHECK) pytest-model 1200 -- env PYTHONPATH=model $(PYTEST) -q tests/model

test-tools:
	@$(CHECK) pytest-tools 1800 -- $(PYTEST) -q tests/tools

# One target for each testbench, so that make -j runs them side by side.
# A run starts only after its own build has passed, so an old build left in
# build/test is never run.
test-tb: $(addprefix tb-,$(TB_ICARUS) $(sort $(TB_VERILATOR) $(TB_POWER_UP)))

ICARUS = iverilog -g2012 -DSIMULATION $(addprefix -D,$(DEFINES)) -c flow/icarus.cmd

$(addprefix tb-,$(TB_ICARUS)): tb-%:
	@mkdir -p build/test
	@$(CHECK) build-$* 900 -- $(ICARUS) -s $* -o build/test/$*.vvp \
	  $(PKGS) $(RTL) $(PRIMS) $(TB_LIBS) $(TB_SOURCES_$*) tests/tb/$*.sv \
	&& $(CHECK) --summary $* $(TB_TIMEOUT) -- vvp -N build/test/$*.vvp

# Split the Verilator output into small files so that its C++ compiles in
# parallel
verilator_tb = verilator --binary --timing -O2 -j $(2) --output-split 4000 \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DSIMULATION $(addprefix -D,$(DEFINES)) \
  --top-module $(1) -Mdir build/test/$(1).obj -o $(1) $(TB_FLAGS_$(1)) \
  $(PKGS) $(RTL) $(PRIMS) $(TB_LIBS) $(TB_SOURCES_$(1)) tests/tb/$(1).sv

$(addprefix build-,$(filter-out tb_top,$(sort $(TB_VERILATOR) $(TB_POWER_UP)))): build-%:
	@mkdir -p build/test
	@$(CHECK) build-$* 1800 -- $(call verilator_tb,$*,$(VERILATOR_JOBS))

# The tb_top build reruns only when its inputs or options change. .ci/run
# starts it before the packages install, and a make that needs it meanwhile
# waits on the lock and then finds it built. The model is compiled with -O2
# in place of Verilator's -Os, which runs the scripts about a tenth faster
# and leaves their frames unchanged.
TB_FLAGS_tb_top := -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_GLOBAL=-O2
TB_TOP_JOBS     ?= $(VERILATOR_JOBS)

build/test/tb_top.sha: $(if $(STAMPED),,FORCE)
	$(call stamp,$(PKGS) $(RTL) $(PRIMS) $(TB_LIBS) tests/tb/tb_top.sv,verilator --version; \
	  echo '$(call verilator_tb,tb_top,N)')

build/test/tb_top.obj/tb_top: build/test/tb_top.sha
	@exec 9> build/test/tb_top.lock; flock 9; \
	if [ $@ -nt $< ]; then echo "build-tb_top: built meanwhile by another make"; \
	else $(CHECK) build-tb_top 1800 -- $(call verilator_tb,tb_top,$(TB_TOP_JOBS)); fi

build-tb_top: build/test/tb_top.obj/tb_top
	@$(CHECK) --up-to-date build-tb_top

$(addprefix tb-,$(sort $(TB_VERILATOR) $(TB_POWER_UP))): tb-%: build-%
	@$(CHECK) --summary $* $(TB_TIMEOUT) -- env PATH="$(PYTHON_BIN):$$PATH" build/test/$*.obj/$* $(TB_ARGS_$*)

# The rate testbench connects every port that sddmm_top has
build-tb_rate: rate-instance

.PHONY: rate-instance
rate-instance:
	@$(PYTHON) tools/run_rate.py instance

# Four-state run of the SDRAM controller alone on its netlist, synthesized
# with generic cells and its default parameters. Every register without an
# initial value starts unknown in Icarus (about a minute).
.PHONY: netlist-sdram
netlist-sdram:
	@$(CHECK) --summary netlist-sdram 900 -- $(PYTHON) tools/unit_netlist.py --top sdram_ctrl \
	  --testbench tests/tb/tb_sdram_power_up.sv --testbench tests/tb/tb_sdram_netlist.sv \
	  --out build/unit_netlist/sdram_ctrl $(PKGS) $(RTL)

# Issue unit against the cycle model, start trace by start trace
test-issue:
	@$(CHECK) --summary issue-trace 600 -- env PYTHONPATH=model $(PYTHON) tools/compare_issue_trace.py run

# Longer top-level scripts (link loss, lost frames, resets, ECC faults) on the build of
# tb_top, one target each. The board_* runs play the CI script with every
# SDRAM trace at one end of the board-delay range of the read-capture budget.
TOP_SCRIPTS := link_open link_fold link_marker lost_flags lost_pass_end core_reset sdr_reset sdr_reset_twice \
               rx_reset tx_reset core_reset_pass board_reset sdr_reset_probe sdr_reset_a sdr_reset_b \
               link_mdio flag_flood table_error reset_resume board_0.3 board_2.5 flash_upgrade flash_survive \
               flash_link_loss flash_board_reset flash_watchdog flash_protected \
               ecc_inject ecc_stuck ecc_fail ecc_crowded pll_sdr_stop pll_sdr_drift pll_eth_stop pll_eth_drift \
               read_flood residual_pass residual_off residual_flood residual_ecc residual_link residual_dr21 \
               residual_core_reset residual_passes residual_rx_reset residual_tx_reset residual_sdr_reset

# Longer scripts run by make full only
TOP_SCRIPTS_FULL := pll_sdr_lost pll_sdr_request pll_both trim

# Top-level cases with frames of their own, each in tests/cases/NAME
TOP_CASES := top_blocks top_boundary

# Further scripts of those cases, CASE.NAME for tests/cases/CASE/script_NAME.txt,
# in CI and in make full only
TOP_CASE_SCRIPTS := top_boundary.link_overlap top_boundary.ack_order
TOP_CASE_SCRIPTS_FULL :=

# A run plays its own script when there is one. board_reset has a script,
# while board_NS names the CI script at one board delay of NS.
top_args = $(if $(and $(filter board_%,$(1)),$(if $(wildcard tests/cases/top/script_$(1).txt),,delay)),\
  +board_delay=$(1:board_%=%),+top_script=script_$(1).txt)

test-top-long: $(addprefix top-,$(TOP_SCRIPTS)) $(addprefix case-,$(TOP_CASES) $(TOP_CASE_SCRIPTS))

$(addprefix top-,$(TOP_SCRIPTS) $(TOP_SCRIPTS_FULL)): top-%: build-tb_top
	@$(CHECK) --summary tb_top_$* $(TB_TIMEOUT) -- env PATH="$(PYTHON_BIN):$$PATH" \
	  build/test/tb_top.obj/tb_top $(call top_args,$*) +top_log=build/test/tb_top_$*.log

$(addprefix case-,$(TOP_CASES)): case-%: build-tb_top
	@$(CHECK) --summary tb_$* $(TB_TIMEOUT) -- env PATH="$(PYTHON_BIN):$$PATH" \
	  build/test/tb_top.obj/tb_top +top_case=tests/cases/$* +top_script=script.txt +top_log=build/test/tb_$*.log

$(addprefix case-,$(TOP_CASE_SCRIPTS) $(TOP_CASE_SCRIPTS_FULL)): case-%: build-tb_top
	@$(CHECK) --summary tb_$(subst .,_,$*) $(TB_TIMEOUT) -- env PATH="$(PYTHON_BIN):$$PATH" \
	  build/test/tb_top.obj/tb_top +top_case=tests/cases/$(basename $*) \
	  +top_script=script_$(patsubst .%,%,$(suffix $*)).txt +top_log=build/test/tb_$(subst .,_,$*).log

# Stages rerun when the content of their inputs changes. Each stamp holds
# hashes of the inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(DEFINES)"; sha256sum $(1); $(2); } > $@.new 2>&1
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

SYNTH_BASELINE := tests/cases/synth/release-1.0-utilization.txt
SYNTH_INPUTS := $(PKGS) $(RTL) $(PRIMS) flow/synth.sh flow/units.txt tools/synth_report.py $(SYNTH_BASELINE)

build/synth/inputs.sha: $(if $(STAMPED),,FORCE)
	$(call stamp,$(SYNTH_INPUTS),yosys -V)

build/synth/sddmm.json: build/synth/inputs.sha
	@$(CHECK) synth $(SYNTH_TIMEOUT) -- env DEFINES="$(DEFINES)" OUT=build/synth BASELINE=$(SYNTH_BASELINE) flow/synth.sh $(PKGS) $(RTL)

synth: build/synth/sddmm.json
	@$(CHECK) --up-to-date synth
	@cat build/synth/utilization.txt

PACK_INPUTS := build/synth/sddmm.json constraints/sddmm.lpf flow/pnr.sh tools/timing_report.py

build/pack/inputs.sha: build/synth/sddmm.json FORCE
	$(call stamp,$(PACK_INPUTS),nextpnr-ecp5 --version)

build/pack/summary.txt: build/pack/inputs.sha
	@$(CHECK) pack 1800 -- flow/pnr.sh pack

pack: build/pack/summary.txt
	@$(CHECK) --up-to-date pack
	@cat build/pack/summary.txt

# Synthesized netlist on the CI case (outside CI). The netlist keeps no
# hierarchy, so tb_top leaves out its internal probes under NETLIST and the
# frames are the check. A copy with one LUT4 INIT bit flipped in a lane's
# adder must fail the frame comparison.
NETLIST_TIMEOUT    ?= 7200
NETLIST_LIMIT_US   ?= 10000
NETLIST_FAULT_CELL ?= u_engine\.u_datapath\.g_lane\[0\]\.lane\.accumulated
NETLIST_FAULT_BIT  ?= 0

NETLIST_VERILATOR = verilator --binary --timing -O2 -j $(VERILATOR_JOBS) --output-split 4000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-SPECIFYIGN --timescale 1ns/1ps \
  -DSIMULATION -DNETLIST --top-module tb_top -o tb_top

.PHONY: netlist-top netlist-fault netlist-write netlist-plant build-tb_top_netlist build-tb_top_netlist_fault

netlist-write: build/synth/sddmm.json
	@$(CHECK) netlist-write 600 -- $(PYTHON) tools/netlist_sim.py write --json $< --out build/netlist

build-tb_top_netlist: netlist-write
	@mkdir -p build/test
	@$(CHECK) build-tb_top_netlist 5400 -- $(NETLIST_VERILATOR) -Mdir build/test/tb_top_netlist.obj \
	  $(PKGS) -f build/netlist/models.f $(TB_LIBS) tests/tb/tb_top.sv

netlist-top: build-tb_top_netlist
	@$(CHECK) --summary tb_top_netlist $(NETLIST_TIMEOUT) -- env PATH="$(PYTHON_BIN):$$PATH" \
	  build/test/tb_top_netlist.obj/tb_top +limit_us=$(NETLIST_LIMIT_US) +top_log=build/test/tb_top_netlist.log

netlist-plant: netlist-write
	@$(CHECK) netlist-plant 300 -- $(PYTHON) tools/netlist_sim.py plant --source build/netlist \
	  --out build/netlist-fault --cell '$(NETLIST_FAULT_CELL)' --bit $(NETLIST_FAULT_BIT)

build-tb_top_netlist_fault: netlist-plant
	@mkdir -p build/test
	@$(CHECK) build-tb_top_netlist_fault 5400 -- $(NETLIST_VERILATOR) -Mdir build/test/tb_top_netlist_fault.obj \
	  $(PKGS) -f build/netlist-fault/models.f $(TB_LIBS) tests/tb/tb_top.sv

netlist-fault: build-tb_top_netlist_fault
	@$(CHECK) --summary netlist-fault $(NETLIST_TIMEOUT) -- env PATH="$(PYTHON_BIN):$$PATH" \
	  $(PYTHON) tools/netlist_sim.py expect-caught --marker "every frame agrees with the model" -- \
	  build/test/tb_top_netlist_fault.obj/tb_top +limit_us=$(NETLIST_LIMIT_US) \
	  +top_log=build/test/tb_top_netlist_fault.log

# Residual scoring on the netlist. The residual pass script of setting A runs
# on the netlist build, and a copy with one INIT bit flipped in lane 0's
# residual saturation must fail it. The same copy must pass the CI case,
# whose residual registers stay at reset, so only residual scoring sees it.
NETLIST_RESIDUAL_SCRIPT ?= script_residual_pass.txt
NETLIST_RESIDUAL_CELL   ?= u_engine\.u_datapath\.g_lane\[0\]\.lane\.square_multiplier\.a_LUT4_Z_1\b
NETLIST_RESIDUAL_BIT    ?= 2

.PHONY: netlist-top-residual netlist-plant-residual build-tb_top_netlist_residual_fault \
        netlist-fault-residual netlist-fault-residual-ci

netlist-top: netlist-top-residual
netlist-fault: netlist-fault-residual netlist-fault-residual-ci

netlist-top-residual: build-tb_top_netlist
	@$(CHECK) --summary tb_top_netlist_residual $(NETLIST_TIMEOUT) -- env PATH="$(PYTHON_BIN):$$PATH" \
	  build/test/tb_top_netlist.obj/tb_top +limit_us=$(NETLIST_LIMIT_US) +top_script=$(NETLIST_RESIDUAL_SCRIPT) \
	  +top_log=build/test/tb_top_netlist_residual.log

netlist-plant-residual: netlist-write
	@$(CHECK) netlist-plant-residual 300 -- $(PYTHON) tools/netlist_sim.py plant --source build/netlist \
	  --out build/netlist-fault-residual --cell '$(NETLIST_RESIDUAL_CELL)' --bit $(NETLIST_RESIDUAL_BIT)

build-tb_top_netlist_residual_fault: netlist-plant-residual
	@mkdir -p build/test
	@$(CHECK) build-tb_top_netlist_residual_fault 5400 -- $(NETLIST_VERILATOR) \
	  -Mdir build/test/tb_top_netlist_residual_fault.obj \
	  $(PKGS) -f build/netlist-fault-residual/models.f $(TB_LIBS) tests/tb/tb_top.sv

netlist-fault-residual: build-tb_top_netlist_residual_fault
	@$(CHECK) --summary netlist-fault-residual $(NETLIST_TIMEOUT) -- env PATH="$(PYTHON_BIN):$$PATH" \
	  $(PYTHON) tools/netlist_sim.py expect-caught --marker "every frame agrees with the model" -- \
	  build/test/tb_top_netlist_residual_fault.obj/tb_top +limit_us=$(NETLIST_LIMIT_US) \
	  +top_script=$(NETLIST_RESIDUAL_SCRIPT) +top_log=build/test/tb_top_netlist_residual_fault.log

netlist-fault-residual-ci: build-tb_top_netlist_residual_fault
	@$(CHECK) --summary tb_top_netlist_residual_fault_ci $(NETLIST_TIMEOUT) -- env PATH="$(PYTHON_BIN):$$PATH" \
	  build/test/tb_top_netlist_residual_fault.obj/tb_top +limit_us=$(NETLIST_LIMIT_US) \
	  +top_log=build/test/tb_top_netlist_residual_fault_ci.log

# Planted faults from tests/cases/mutants.csv, each in its own copy of the
# tree, and the runner's self-test. The scope column of the table says where
# a row runs: make ci runs the rows of scope ci, make full those of scope
# full and make mutants every row. The copies reuse the tree's synthesis.
.PHONY: mutants mutants-selftest mutants-run mutants-ci mutants-full
mutants: mutants-selftest mutants-run

mutants-selftest:
	@$(CHECK) --summary mutants-selftest 300 -- $(PYTHON) tools/mutants.py selftest

mutants-run: build/synth/sddmm.json
	@$(CHECK) --summary mutants 7200 -- $(PYTHON) tools/mutants.py run --jobs $(MUTANT_JOBS)

# In make ci and make full the rows start at once, and those that take the
# synthesis along wait for its verdict
mutants-ci:
	@$(CHECK) --summary mutants 3600 -- $(PYTHON) tools/mutants.py run --scope ci --jobs $(MUTANT_JOBS) \
	  --synthesis-verdict $(RESULTS)

mutants-full:
	@$(CHECK) --summary mutants-full 7200 -- $(PYTHON) tools/mutants.py run --scope full --jobs $(MUTANT_JOBS) \
	  --synthesis-verdict $(RESULTS)

# Full place and route on the committed seed (outside CI)
SEED ?= $(shell cat flow/seed.txt)

build/pnr/seed$(SEED)/inputs.sha: build/synth/sddmm.json FORCE
	$(call stamp,$(PACK_INPUTS) flow/crossings.csv flow/floorplan.py tools/placed_paths.py tools/placement_png.py \
	  tools/capture_place.py tools/capture_route.py tools/nextpnr_lists.py tools/io_dump.py tools/io_cells.py tools/alu_arcs.py,nextpnr-ecp5 --version)

build/pnr/seed$(SEED)/summary.txt: build/pnr/seed$(SEED)/inputs.sha
	@$(CHECK) pnr-seed$(SEED) 14400 -- flow/pnr.sh route $(SEED)

pnr: build/pnr/seed$(SEED)/summary.txt
	@$(CHECK) --up-to-date pnr-seed$(SEED)
	@cat $<

# Field upgrade through the pins (tests/cases/upgrade). tb_upgrade is built on
# the RTL of release 1.0, taken from its commit, and on the tree's RTL, and
# each script runs one configuration after the other on the build of the
# release that the flash loads. make full also runs scripts on the case of the
# field image of make multiboot. The whole upgrade file of that image takes
# about 11 hours and runs only as upgrade-field-whole. The runs need the
# history of the checkout for the release-1.0 RTL, so they are in make full
# and not in make ci, whose checkout may be shallow.
UPGRADE_SCRIPTS       := upgrade trial_pll_eth cut_program refuse_jump
UPGRADE_SCRIPTS_FULL  := cut_erase cut_head cut_trial refuse_golden
UPGRADE_FIELD_SCRIPTS := refuse_jump refuse_golden cut_erase cut_program trial_pll_eth trial_confirm
UPGRADE_JOBS ?= $(VERILATOR_JOBS)

.PHONY: build-tb_upgrade_1.0 build-tb_upgrade upgrade-field-case upgrade-field-whole \
        $(addprefix upgrade-,$(UPGRADE_SCRIPTS) $(UPGRADE_SCRIPTS_FULL)) \
        $(addprefix upgrade-field-,$(UPGRADE_FIELD_SCRIPTS))

build-tb_upgrade_1.0:
	@$(CHECK) --summary build-tb_upgrade_1.0 1800 -- $(PYTHON) tools/run_upgrade.py build 1.0 --jobs $(UPGRADE_JOBS)

build-tb_upgrade:
	@$(CHECK) --summary build-tb_upgrade 1800 -- $(PYTHON) tools/run_upgrade.py build 1.1 --jobs $(UPGRADE_JOBS)

$(addprefix upgrade-,$(UPGRADE_SCRIPTS) $(UPGRADE_SCRIPTS_FULL)): upgrade-%: build-tb_upgrade_1.0 build-tb_upgrade
	@$(CHECK) --summary tb_upgrade_$* $(TB_TIMEOUT) -- \
	  $(PYTHON) tools/run_upgrade.py run tests/cases/upgrade/script_$*.txt

upgrade-field-case: multiboot-full
	@$(CHECK) --summary upgrade-field-case 600 -- \
	  $(PYTHON) tools/gen_upgrade_case.py --field build/multiboot/flash.bin --out build/upgrade/field

$(addprefix upgrade-field-,$(UPGRADE_FIELD_SCRIPTS)): upgrade-field-%: upgrade-field-case build-tb_upgrade_1.0 build-tb_upgrade
	@$(CHECK) --summary tb_upgrade_field_$* $(TB_TIMEOUT) -- $(PYTHON) tools/run_upgrade.py run \
	  tests/cases/upgrade/script_$*.txt --case-dir build/upgrade/field --out build/upgrade/runs/field_$*

upgrade-field-whole: upgrade-field-case build-tb_upgrade_1.0 build-tb_upgrade
	@$(CHECK) --summary tb_upgrade_field_whole 86400 -- $(PYTHON) tools/run_upgrade.py run \
	  tests/cases/upgrade/script_upgrade.txt --case-dir build/upgrade/field --out build/upgrade/runs/field_whole \
	  --limit-us 3000000

# Multiboot flash image (outside CI). The field image of release 1.1 holds
# the tree's routed bitstream in the upgrade slot at 0 and release 1.0, rebuilt
# from its commit, as the golden image at MULTIBOOT_GOLDEN. The factory image of
# release 1.0 holds the rebuilt bitstream in both places. ecpmulti writes the
# jump table only when it places three images, so a second run with a third
# image at 0x90_0000 gives the last 256 bytes of the flash, which are appended
# to the two-image file. tools/check_multiboot.py decodes each image against the
# flash map of the specification and the checksums of the release-1.0 record.
MULTIBOOT_BIT ?= build/pnr/seed$(SEED)/sddmm.bit
MULTIBOOT_GOLDEN ?= 0x400000
GOLDEN_COMMIT := 41f1796
GOLDEN_SEED := 2
GOLDEN_BIT := build/golden/sddmm.bit

# Release 1.0 with the flow of its own commit. flow/golden.sh keeps the last
# build while the commit, the seed and the tool versions stay the same, so
# the rule runs every time and the bitstream changes only on a rebuild.
build/golden/sddmm.bit: FORCE
	@GOLDEN_COMMIT=$(GOLDEN_COMMIT) GOLDEN_SEED=$(GOLDEN_SEED) OUT=build/golden flow/golden.sh

.PHONY: golden
golden:
	@$(CHECK) golden 14400 -- $(MAKE) --no-print-directory $(GOLDEN_BIT)

# Place a slot and a golden bitstream, with the jump table of a three-image run
define multiboot_image
	@mkdir -p build/multiboot
	ecpmulti --input $(1) --input $(2) --address $(MULTIBOOT_GOLDEN) --flashsize 128 --output $(basename $@)-images.bin
	ecpmulti --input $(1) --input $(2) --golden $(2) --goldenaddr $(MULTIBOOT_GOLDEN) --address 0x900000 \
	  --flashsize 128 --output $(basename $@)-jump.bin
	tail -c +$$((0xFFFF00 + 1)) $(basename $@)-jump.bin > $(basename $@)-jump_table.bin
	test $$(stat -c %s $(basename $@)-images.bin) -le $$((0x800000))
	{ cat $(basename $@)-images.bin; \
	  head -c $$((0xFFFF00 - $$(stat -c %s $(basename $@)-images.bin))) /dev/zero | tr '\0' '\377'; \
	  cat $(basename $@)-jump_table.bin; } > $@.new
	test $$(stat -c %s $@.new) -le $$((0x1000000))
	mv $@.new $@
endef

MULTIBOOT_CHECK := tools/check_multiboot.py tools/pinplan.py doc/specification.rst doc/release.rst

multiboot: build/multiboot/flash.bin build/multiboot/factory.bin

build/multiboot/flash.bin: $(MULTIBOOT_BIT) $(GOLDEN_BIT) $(MULTIBOOT_CHECK)
	$(call multiboot_image,$(MULTIBOOT_BIT),$(GOLDEN_BIT))
	@echo "multiboot: $@, release 1.1 at 0x000000, release 1.0 at $(MULTIBOOT_GOLDEN), jump table at 0xFFFF00"
	$(PYTHON) tools/check_multiboot.py $@ --field --slot-bit $(MULTIBOOT_BIT) --golden-bit $(GOLDEN_BIT)

build/multiboot/factory.bin: $(GOLDEN_BIT) $(MULTIBOOT_CHECK)
	$(call multiboot_image,$(GOLDEN_BIT),$(GOLDEN_BIT))
	@echo "multiboot: $@, release 1.0 at 0x000000 and $(MULTIBOOT_GOLDEN), jump table at 0xFFFF00"
	$(PYTHON) tools/check_multiboot.py $@ --factory --golden-bit $(GOLDEN_BIT)

# Both images once the committed seed and the golden image are routed. The
# golden build is a prerequisite so that make -j routes it beside the seeds.
.PHONY: multiboot-full
multiboot-full: pnr-seed$(SEED) golden
	@$(CHECK) multiboot 600 -- $(MAKE) --no-print-directory multiboot

# Every long result from committed files
SEEDS := $(shell cat flow/seeds.txt 2>/dev/null)
FULL_VERDICTS = $(CI_VERDICTS) $(addprefix tb_top_,$(TOP_SCRIPTS_FULL)) \
                $(addprefix tb_,$(subst .,_,$(TOP_CASE_SCRIPTS_FULL))) murphi ooc \
                $(addprefix pnr-seed,$(SEEDS)) cycle-full rate-full \
                netlist-write build-tb_top_netlist tb_top_netlist \
                netlist-plant build-tb_top_netlist_fault netlist-fault golden multiboot mutants-full coverage \
                tb_top_netlist_residual netlist-plant-residual build-tb_top_netlist_residual_fault \
                netlist-fault-residual tb_top_netlist_residual_fault_ci \
                build-tb_upgrade_1.0 build-tb_upgrade $(addprefix tb_upgrade_,$(UPGRADE_SCRIPTS) $(UPGRADE_SCRIPTS_FULL)) \
                upgrade-field-case \
                $(addprefix tb_upgrade_field_,$(UPGRADE_FIELD_SCRIPTS))

# Synthesis runs first, alone, so that every seed's place and route starts
# on its netlist at once and runs beside the checks, the unit runs and the
# cycle model. Place and route sets the wall time (about two hours).
FULL_JOBS ?= 22

.PHONY: $(addprefix pnr-seed,$(SEEDS))
$(addprefix pnr-seed,$(SEEDS)): pnr-seed%:
	@test -f build/synth/sddmm.json || { echo "pnr-seed$*: no netlist, synthesis failed"; exit 1; }
	@$(MAKE) --no-print-directory pnr SEED=$*

full:
	@rm -f $(RESULTS)
	@$(MAKE) --no-print-directory build/synth/inputs.sha build/test/tb_top.sha
	@$(MAKE) --no-print-directory STAMPED=1 synth || true
	@$(MAKE) --no-print-directory -k -j $(FULL_JOBS) STAMPED=1 $(addprefix pnr-seed,$(SEEDS)) \
	  multiboot-full cycle-full rate-full coverage model ooc netlist-top netlist-fault mutants-full $(CI_CHECKS) \
	  $(addprefix top-,$(TOP_SCRIPTS_FULL)) $(addprefix case-,$(TOP_CASE_SCRIPTS_FULL)) \
	  $(addprefix upgrade-,$(UPGRADE_SCRIPTS) $(UPGRADE_SCRIPTS_FULL)) $(addprefix upgrade-field-,$(UPGRADE_FIELD_SCRIPTS)) || true
	@tools/summary.sh $(RESULTS) $(FULL_VERDICTS)

# Cycle model over the whole reference workload, every case of its run
# record, with the chosen window and age bound held to 0.92 edges a cycle
CYCLE_FULL ?= $(PYTHON) tools/run_cycle_model.py --jobs 4 --out build/cycle/results.json

cycle-full:
	@$(CHECK) --summary cycle-full 7200 -- $(CYCLE_FULL)

# Pass rate of the top level through its pins in Verilator, with ratings in
# the spare fields: the residual threshold worked out again from the model,
# then the shuffled reference workload in four tile ranges side by side with
# residual scoring on, tiles 0 to 255 with the residual registers at reset,
# 64 tiles each in user-major order, with a line-rate feature refresh and
# flagged by residual alone, and four tiles with every edge flagged by
# score, each against the model and the cycle model (runs/rtl-rate.md).
# RATE_JOBS simulations run at once, and nine run all of them together.
RATE_JOBS ?= 8

.PHONY: rate-full
rate-full: build-tb_rate
	@$(CHECK) --summary rate-full 14400 -- env PATH="$(PYTHON_BIN):$$PATH" \
	  $(PYTHON) tools/run_rate.py full --no-build --jobs $(RATE_JOBS)

# Line coverage of rtl/ over the unit testbenches and every top-level run,
# each built under Verilator with --coverage-line in build/coverage and
# writing a data file of its own. The runs go side by side in a make of
# their own with its own verdicts, tb_top first because every top-level run
# waits for its build. The report fails on a run that did not pass, a
# missing data file or a total under COVERAGE_MIN percent.
COVERAGE_DIR  := build/coverage
COVERAGE_JOBS ?= 6
COVERAGE_MIN  ?= 90
COVERAGE_TIMEOUT ?= 2400

# Testbenches left out of the coverage run, with their reasons in
# tools/coverage.py
COVERAGE_SKIP := tb_dp16kd tb_dp16kd_verilator tb_score_datapath tb_top_smoke tb_mem_hub tb_sdram tb_rate \
                 tb_frame_fifo
COVERAGE_TB   := $(filter-out $(COVERAGE_SKIP) tb_top,$(TB_ICARUS) $(TB_VERILATOR))
COVERAGE_TOP  := $(TOP_SCRIPTS) $(TOP_SCRIPTS_FULL)
COVERAGE_CASE := $(TOP_CASE_SCRIPTS) $(TOP_CASE_SCRIPTS_FULL)
COVERAGE_RUNS := $(COVERAGE_TB) tb_top $(addprefix tb_top_,$(COVERAGE_TOP)) \
                 $(addprefix tb_,$(TOP_CASES) $(subst .,_,$(COVERAGE_CASE)))
COVERAGE_GOALS := $(addprefix cover-,tb_top $(COVERAGE_TB)) $(addprefix cover-top-,$(COVERAGE_TOP)) \
                  $(addprefix cover-case-,$(TOP_CASES) $(COVERAGE_CASE))
COVERAGE_FILE = +verilator+coverage+file+$(COVERAGE_DIR)/data/$(1).dat

.PHONY: coverage coverage-run coverage-report $(COVERAGE_GOALS) $(addprefix cover-build-,$(COVERAGE_TB) tb_top)

coverage:
	@$(CHECK) --summary coverage 10800 -- $(MAKE) --no-print-directory coverage-run

coverage-run:
	rm -rf $(COVERAGE_DIR)/data $(COVERAGE_DIR)/logs $(COVERAGE_DIR)/results.txt $(COVERAGE_DIR)/summary.txt
	mkdir -p $(COVERAGE_DIR)/data
	$(MAKE) --no-print-directory -k -j $(COVERAGE_JOBS) RESULTS=$(COVERAGE_DIR)/results.txt \
	  LOG_DIR=$(COVERAGE_DIR)/logs $(COVERAGE_GOALS) || true
	$(MAKE) --no-print-directory coverage-report

# Merge and report the data files of the last run
coverage-report:
	$(PYTHON) tools/coverage.py report --dir $(COVERAGE_DIR) --min $(COVERAGE_MIN) \
	  --runs "$(COVERAGE_RUNS)" --testbenches "$(TB_ICARUS) $(TB_VERILATOR)" --skipped "$(COVERAGE_SKIP)" \
	  $(PKGS) $(RTL)

$(addprefix cover-build-,$(COVERAGE_TB) tb_top): cover-build-%:
	@mkdir -p $(COVERAGE_DIR)
	@$(CHECK) build-$* 1800 -- verilator --binary --timing -O2 -j $(VERILATOR_JOBS) --output-split 4000 \
	  --coverage-line -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DSIMULATION \
	  $(addprefix -D,$(DEFINES)) --top-module $* -Mdir $(COVERAGE_DIR)/$*.obj -o $* \
	  $(PKGS) $(RTL) $(PRIMS) $(TB_LIBS) $(TB_SOURCES_$*) tests/tb/$*.sv

$(addprefix cover-,$(COVERAGE_TB) tb_top): cover-%: cover-build-%
	@$(CHECK) --summary $* $(COVERAGE_TIMEOUT) -- env PATH="$(PYTHON_BIN):$$PATH" \
	  $(COVERAGE_DIR)/$*.obj/$* $(call COVERAGE_FILE,$*) $(if $(filter tb_top,$*),+top_log=$(COVERAGE_DIR)/tb_top.log)

$(addprefix cover-top-,$(COVERAGE_TOP)): cover-top-%: cover-build-tb_top
	@$(CHECK) --summary tb_top_$* $(COVERAGE_TIMEOUT) -- env PATH="$(PYTHON_BIN):$$PATH" \
	  $(COVERAGE_DIR)/tb_top.obj/tb_top $(call top_args,$*) +top_log=$(COVERAGE_DIR)/tb_top_$*.log \
	  $(call COVERAGE_FILE,tb_top_$*)

$(addprefix cover-case-,$(TOP_CASES)): cover-case-%: cover-build-tb_top
	@$(CHECK) --summary tb_$* $(COVERAGE_TIMEOUT) -- env PATH="$(PYTHON_BIN):$$PATH" \
	  $(COVERAGE_DIR)/tb_top.obj/tb_top +top_case=tests/cases/$* +top_script=script.txt \
	  +top_log=$(COVERAGE_DIR)/tb_$*.log $(call COVERAGE_FILE,tb_$*)

$(addprefix cover-case-,$(COVERAGE_CASE)): cover-case-%: cover-build-tb_top
	@$(CHECK) --summary tb_$(subst .,_,$*) $(COVERAGE_TIMEOUT) -- env PATH="$(PYTHON_BIN):$$PATH" \
	  $(COVERAGE_DIR)/tb_top.obj/tb_top +top_case=tests/cases/$(basename $*) \
	  +top_script=script_$(patsubst .%,%,$(suffix $*)).txt +top_log=$(COVERAGE_DIR)/tb_$(subst .,_,$*).log \
	  $(call COVERAGE_FILE,tb_$(subst .,_,$*))

# Registers at the ports of the top-level units. It synthesizes on its own
# in about five minutes on one core, so it starts with the long chains.
.PHONY: boundary
boundary:
	@$(CHECK) --summary boundary 3600 -- env DEFINES="$(DEFINES)" \
	  $(PYTHON) tools/boundary_check.py --timeout 3000 --out build/boundary $(PKGS) $(RTL)

# Out-of-context unit runs, listed in flow/ooc.txt
ooc:
	@$(CHECK) ooc 14400 -- flow/ooc.sh $(PKGS) $(RTL)

# Murphi models
model:
	@if [ -x formal/murphi/run.sh ]; then \
	  $(CHECK) murphi 3600 -- formal/murphi/run.sh; \
	else \
	  echo "FAIL murphi formal/murphi/run.sh missing" >> $(RESULTS); \
	  echo "model: formal/murphi/run.sh missing"; exit 1; fi

clean:
	rm -rf build/synth build/pack build/pnr build/test build/logs build/ooc $(RESULTS)

.PHONY: FORCE cycle-full $(addprefix lint-,$(LINT_MODULES)) $(addprefix tb-,$(TB_ICARUS) $(TB_VERILATOR) $(TB_POWER_UP)) \
        $(addprefix build-,$(TB_VERILATOR) $(TB_POWER_UP)) $(addprefix top-,$(TOP_SCRIPTS)) \
        $(addprefix case-,$(TOP_CASES) $(TOP_CASE_SCRIPTS) $(TOP_CASE_SCRIPTS_FULL))
FORCE:
