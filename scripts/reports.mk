# Flat timing and the per-level targets table

REPORTS ?= build/reports
REPORT_THREADS := 4
STA ?= sta -no_init -no_splash -exit -threads $(REPORT_THREADS)
REPORT_TIMEOUT ?= 3600

.PHONY: flat-timing flat-timing-fault targets targets-link targets-top targets-fault

# Flat timing inputs
# The back end writes each level's netlist, and sign-off extracts the
# parasitics of each corner (SS for slow, FF for fast) into its own folder.
FLAT_DESIGN ?= mlrx_top
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= slow fast
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_LINK_NETLIST ?= $(LINK)/final.v
FLAT_TOP_SPEF ?= build/signoff/mlrx_top/parasitics/%.spef
FLAT_LINK_SPEF ?= build/signoff/mlrx_link/parasitics/%.spef
FLAT := $(REPORTS)/flat_timing
ifeq ($(FLAT_DESIGN),mlrx_top)
FLAT_NETLISTS ?= $(FLAT)/names/mlrx_top.v $(FLAT_LINK_NETLIST)
FLAT_BLOCKS ?= u_link0 u_link1 u_link2 u_link3
FLAT_SPEF ?= $(FLAT)/names/mlrx_top_%.spef
else
FLAT_NETLISTS ?= $(FLAT_LINK_NETLIST)
FLAT_BLOCKS ?=
FLAT_SPEF ?= $(FLAT_LINK_SPEF)
endif

corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,$(1)))
flat_spef = $(subst %,$(call corner_code,$(2)),$(1))
flat_blocks = $(foreach block,$(FLAT_BLOCKS),$(block) $(call flat_spef,$(FLAT_LINK_SPEF),$(1)))
flat_run = DESIGN=$(FLAT_DESIGN) MODE=$(1) CORNER=$(2) NETLISTS="$(FLAT_NETLISTS)" \
  SPEF=$(4) BLOCK_SPEFS="$(3)" LIBERTY_DIR=$(FLAT)/liberty timeout $(REPORT_TIMEOUT) $(STA) scripts/flat_timing.tcl

# Copies of the top's netlist and SPEF with every '/' inside a cell or net
# name turned into '_'. The payload pairs' cells keep their module's path in
# their names (u_rob.u_payload.g_pair[0].u_pair/_0320_), and the SPEF's name
# map leaves that '/' bare, so the reader took it for a hierarchy divider
# and left those cells without parasitics.
$(FLAT)/names/mlrx_top.v: FORCE
	@mkdir -p $(@D)
	@[ -f $(FLAT_TOP_NETLIST) ] || { echo "flat timing: FAIL: no $(FLAT_TOP_NETLIST)"; exit 1; }
	perl -pe 's{(\\\S+)}{($$name = $$1) =~ tr#/#_#; $$name}ge' $(FLAT_TOP_NETLIST) > $@
	@echo "flat timing: '/' on $$(grep -c '/' $(FLAT_TOP_NETLIST)) lines of $(FLAT_TOP_NETLIST), $$(grep -c '/' $@ || true) of the copy"

$(FLAT)/names/mlrx_top_%.spef: FORCE
	@mkdir -p $(@D)
	@[ -f $(subst %,$*,$(FLAT_TOP_SPEF)) ] || { echo "flat timing: FAIL: no $(subst %,$*,$(FLAT_TOP_SPEF))"; exit 1; }
	perl -pe 'tr#/#_# if /^\*\d+\s/' $(subst %,$*,$(FLAT_TOP_SPEF)) > $@

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode).$(corner).rpt))

# One session for each mode and corner, since several corners in one
# session mix their clock latencies
$(FLAT)/%.rpt: mode = $(firstword $(subst ., ,$*))
$(FLAT)/%.rpt: corner = $(lastword $(subst ., ,$*))
FLAT_NAMES := $(if $(filter mlrx_top,$(FLAT_DESIGN)),$(FLAT)/names/mlrx_top.v \
  $(foreach corner,$(FLAT_CORNERS),$(FLAT)/names/mlrx_top_$(call corner_code,$(corner)).spef))

$(FLAT)/%.rpt: $(FLAT_NAMES) FORCE
	@mkdir -p $(FLAT)
	@echo "flat timing: session $*"
	REPORT=$@ $(call flat_run,$(mode),$(corner),$(call flat_blocks,$(corner)),$(call flat_spef,$(FLAT_SPEF),$(corner))) \
	  > $(FLAT)/$*.log 2>&1 || { tail -20 $(FLAT)/$*.log; exit 1; }
	@grep "^flat timing:" $(FLAT)/$*.log

$(REPORTS)/flat_timing.rpt: $(FLAT_SESSIONS)
	{ echo "# $(FLAT_DESIGN) flat: $(FLAT_NETLISTS)"; \
	  printf "%-8s %-5s %-11s %9s %11s %7s %9s %11s %7s\n" mode corner group \
	    setup_wns setup_tns count hold_wns hold_tns count; \
	  cat $^; } > $@
	cat $@

flat-timing: $(REPORTS)/flat_timing.rpt

# Flat timing must fail without the top's SPEF, with the top's SPEF cut
# after its first net, with one partition copy's SPEF left out, and with a
# partition SDC whose exception names a missing port or that holds a command
# the exception reader does not know
FAULT_SPEF := $(call flat_spef,$(FLAT_SPEF),slow)
FAULT_BLOCKS := $(call flat_blocks,slow)
FAULT_SDC := $(FLAT)/fault/constraints

flat-timing-fault: $(FLAT_NAMES)
	@mkdir -p $(FLAT)/fault
	@echo "flat-timing-fault: top SPEF missing"
	if REPORT=$(FLAT)/fault/missing.rpt $(call flat_run,func,slow,$(FAULT_BLOCKS),$(FLAT)/fault/absent.spef) \
	  > $(FLAT)/fault/missing.log 2>&1; then \
	  echo "flat timing passed without the top's SPEF"; exit 1; fi
	grep "FAIL: missing file" $(FLAT)/fault/missing.log
	@echo "flat-timing-fault: top SPEF cut after its first net"
	sed '/^\*END/q' $(FAULT_SPEF) > $(FLAT)/fault/first_net.spef
	if REPORT=$(FLAT)/fault/first_net.rpt $(call flat_run,func,slow,$(FAULT_BLOCKS),$(FLAT)/fault/first_net.spef) \
	  > $(FLAT)/fault/first_net.log 2>&1; then \
	  echo "flat timing passed a SPEF with one net"; exit 1; fi
	grep "FAIL: .* loaded drivers lack parasitics" $(FLAT)/fault/first_net.log
ifneq ($(FLAT_BLOCKS),)
	@echo "flat-timing-fault: $(firstword $(FLAT_BLOCKS)) without its SPEF"
	if REPORT=$(FLAT)/fault/copy.rpt $(call flat_run,func,slow,$(wordlist 3,99,$(FAULT_BLOCKS)),$(FAULT_SPEF)) \
	  > $(FLAT)/fault/copy.log 2>&1; then \
	  echo "flat timing passed a partition copy without parasitics"; exit 1; fi
	grep "FAIL: .* loaded drivers lack parasitics" $(FLAT)/fault/copy.log
	@echo "flat-timing-fault: partition exception on a missing port"
	rm -rf $(FAULT_SDC) && cp -r constraints $(FAULT_SDC)
	sed -i 's/get_ports lnk_rst_n/get_ports lnk_rst_x/' $(FAULT_SDC)/mlrx_link.func.sdc
	if CONSTRAINTS=$(FAULT_SDC) REPORT=$(FLAT)/fault/port.rpt $(call flat_run,func,slow,$(FAULT_BLOCKS),$(FAULT_SPEF)) \
	  > $(FLAT)/fault/port.log 2>&1; then \
	  echo "flat timing passed a partition exception on a missing port"; exit 1; fi
	grep "FAIL: get_ports lnk_rst_x matches nothing in u_link0" $(FLAT)/fault/port.log
	@echo "flat-timing-fault: partition SDC with an unknown command"
	rm -rf $(FAULT_SDC) && cp -r constraints $(FAULT_SDC)
	echo 'set_clock_groups -asynchronous -group core_clk -group lclk' >> $(FAULT_SDC)/mlrx_link.func.sdc
	if CONSTRAINTS=$(FAULT_SDC) REPORT=$(FLAT)/fault/command.rpt $(call flat_run,func,slow,$(FAULT_BLOCKS),$(FAULT_SPEF)) \
	  > $(FLAT)/fault/command.log 2>&1; then \
	  echo "flat timing passed a partition SDC with an unknown command"; exit 1; fi
	grep "FAIL: .*mlrx_link.func.sdc: unhandled command 'set_clock_groups'" $(FLAT)/fault/command.log
endif

# Targets table inputs
# Each level's final database, with sign-off's slow-corner parasitics. Set
# TARGETS_PARASITICS_LEVEL to placement or extract for a database that
# sign-off has not seen.
TARGETS_MODES ?= func capture
TARGETS_DATABASE_mlrx_link ?= $(LINK)/final.odb
TARGETS_DATABASE_mlrx_top ?= $(TOP)/final.odb
TARGETS_PARASITICS_mlrx_link ?= build/signoff/mlrx_link/parasitics/SS.spef
TARGETS_PARASITICS_mlrx_top ?= build/signoff/mlrx_top/parasitics/SS.spef
TARGETS := $(REPORTS)/targets
OPENROAD_REPORT ?= openroad -no_init -exit -threads $(REPORT_THREADS)

targets_run = LEVEL=$(1) MODE=$(2) DATABASE=$(3) PARASITICS=$(4) \
  timeout $(REPORT_TIMEOUT) $(OPENROAD_REPORT) scripts/targets_table.tcl

# One session for each level and mode: the area figures and hold buffers
# come with the functional mode, the test clock with capture
$(TARGETS)/%.csv: level = $(firstword $(subst ., ,$*))
$(TARGETS)/%.csv: mode = $(lastword $(subst ., ,$*))
$(TARGETS)/%.csv: FORCE
	@mkdir -p $(TARGETS)
	@echo "targets: session $*"
	TABLE=$@ $(call targets_run,$(level),$(mode),$(TARGETS_DATABASE_$(level)),$(TARGETS_PARASITICS_$(level))) \
	  > $(TARGETS)/$*.log 2>&1 || { tail -20 $(TARGETS)/$*.log; exit 1; }
	@grep "^targets:" $(TARGETS)/$*.log

.PRECIOUS: $(TARGETS)/%.csv

$(REPORTS)/targets_%.csv: $(foreach mode,$(TARGETS_MODES),$(TARGETS)/%.$(mode).csv)
	{ head -1 $<; for part in $^; do tail -n +2 $$part; done; } > $@
	column -s, -t $@

targets-link: $(REPORTS)/targets_mlrx_link.csv
targets-top: $(REPORTS)/targets_mlrx_top.csv
targets: targets-link targets-top

# The table must fail on a database without a clock tree, on one whose hold
# buffers it cannot name, and on one with a register clocked late
TARGETS_FAULT_LEVEL ?= mlrx_link
TARGETS_FAULT_DATABASE ?= $(LINK)/place.odb

targets-fault:
	@mkdir -p $(TARGETS)/fault
	@echo "targets-fault: placed database without a clock tree"
	if TABLE=$(TARGETS)/fault/untreed.csv $(call targets_run,$(TARGETS_FAULT_LEVEL),func,$(TARGETS_FAULT_DATABASE),placement) \
	  > $(TARGETS)/fault/untreed.log 2>&1; then \
	  echo "targets table passed a database without a clock tree"; exit 1; fi
	grep "FAIL: clock .* has no tree" $(TARGETS)/fault/untreed.log
	@echo "targets-fault: hold buffers under an unknown name"
	if TABLE=$(TARGETS)/fault/unnamed.csv HOLD_PATTERN='^hold_repair[0-9]+$$' \
	  $(call targets_run,$(TARGETS_FAULT_LEVEL),func,$(TARGETS_DATABASE_$(TARGETS_FAULT_LEVEL)),$(TARGETS_PARASITICS_$(TARGETS_FAULT_LEVEL))) \
	  > $(TARGETS)/fault/unnamed.log 2>&1; then \
	  echo "targets table passed a database with no hold buffer found"; exit 1; fi
	grep "FAIL: no cell is named like a hold buffer" $(TARGETS)/fault/unnamed.log
	@echo "targets-fault: one register clocked through eight delay cells"
	DATABASE=$(TARGETS_DATABASE_$(TARGETS_FAULT_LEVEL)) OUT=$(TARGETS)/fault/late_clock.odb LEVEL=$(TARGETS_FAULT_LEVEL) \
	  $(OPENROAD_REPORT) scripts/late_clock.tcl > $(TARGETS)/fault/late_clock_db.log 2>&1 \
	  || { tail -20 $(TARGETS)/fault/late_clock_db.log; exit 1; }
	if TABLE=$(TARGETS)/fault/late_clock.csv \
	  $(call targets_run,$(TARGETS_FAULT_LEVEL),func,$(TARGETS)/fault/late_clock.odb,placement) \
	  > $(TARGETS)/fault/late_clock.log 2>&1; then \
	  echo "targets table passed a register clocked late"; exit 1; fi
	grep "MISS: skew_" $(TARGETS)/fault/late_clock.log

.PHONY: hold-table hold-table-fault

# Hold buffers by cause
# Each level's final database with sign-off's parasitics, one session for
# each mode, then the table. Set HOLD_RUN_level to the run that made the
# database, for the excerpt.
HOLD := build/checks/hold_buffers
HOLD_THREADS ?= 2
HOLD_LEVELS := mlrx_link mlrx_top
HOLD_DATABASE_mlrx_link ?= $(LINK)/final.odb
HOLD_DATABASE_mlrx_top ?= $(TOP)/final.odb
HOLD_PARASITICS_mlrx_link ?= build/signoff/mlrx_link/parasitics/SS.spef
HOLD_PARASITICS_mlrx_top ?= build/signoff/mlrx_top/parasitics/SS.spef
HOLD_RUN_mlrx_link ?= $(HOLD_DATABASE_mlrx_link)
HOLD_RUN_mlrx_top ?= $(HOLD_DATABASE_mlrx_top)

hold_run = LEVEL=$(1) MODE=$(2) DATABASE=$(3) OUTPUT=$(4) PARASITICS=$(HOLD_PARASITICS_$(1)) \
  RUN=$(HOLD_RUN_$(1)) THREADS=$(HOLD_THREADS) \
  timeout $(REPORT_TIMEOUT) openroad -no_init -exit -threads $(HOLD_THREADS) scripts/hold_buffers.tcl

HOLD_SESSIONS := $(foreach level,$(HOLD_LEVELS),$(foreach mode,$(MODES),$(HOLD)/$(level).$(mode).csv))
HOLD_TABLES := $(foreach level,$(HOLD_LEVELS),$(HOLD)/$(level).csv)

$(HOLD_SESSIONS): $(HOLD)/%.csv: FORCE
	@mkdir -p $(HOLD)
	@echo "hold buffers: session $*"
	$(call hold_run,$(firstword $(subst ., ,$*)),$(lastword $(subst ., ,$*)),$(HOLD_DATABASE_$(firstword $(subst ., ,$*))),$(HOLD)) \
	  > $(HOLD)/$*.log 2>&1 || { tail -20 $(HOLD)/$*.log; exit 1; }
	@grep "^hold buffers:" $(HOLD)/$*.log

$(HOLD_TABLES): $(HOLD)/%.csv: $(foreach mode,$(MODES),$(HOLD)/%.$(mode).csv)
	$(call hold_run,$*,table,,$(HOLD)) > $(HOLD)/$*.log 2>&1 || { tail -20 $(HOLD)/$*.log; exit 1; }
	@grep "^hold buffers:" $(HOLD)/$*.log
	column -s, -t $@

.PRECIOUS: $(HOLD_SESSIONS)

hold-table: $(HOLD_TABLES)

# The table must stop on a database in which a register carries a hold
# buffer's name
HOLD_FAULT_LEVEL ?= mlrx_link

hold-table-fault:
	@mkdir -p $(HOLD)/fault
	@echo "hold-table-fault: a register named like a hold buffer"
	DATABASE=$(HOLD_DATABASE_$(HOLD_FAULT_LEVEL)) FAULT=$(HOLD)/fault/register_named_hold.odb \
	  openroad -no_init -exit -threads 1 tests/cases/hold_register_named_hold.tcl \
	  > $(HOLD)/fault/edit.log 2>&1 || { tail -5 $(HOLD)/fault/edit.log; exit 1; }
	@grep "^hold fault:" $(HOLD)/fault/edit.log
	if $(call hold_run,$(HOLD_FAULT_LEVEL),func,$(HOLD)/fault/register_named_hold.odb,$(HOLD)/fault) \
	  > $(HOLD)/fault/register_named_hold.log 2>&1; then \
	  echo "hold table passed a register named like a hold buffer"; exit 1; fi
	grep "FAIL: .* matches the hold buffer names" $(HOLD)/fault/register_named_hold.log
