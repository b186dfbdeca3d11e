# ----------------------------------------------------------------------------
# eco.mk : metal-only change of the routed top
# ----------------------------------------------------------------------------
# Included by the Makefile after flow/flow.mk. The stage runs only when it
# is asked for, with the change's script and the start's hash:
#   make kde_engine-eco ECO_CHANGE=eco/NAME.tcl ECO_START_SHA=<sha256 of 6_final.def>
# No other target reads its variant.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# ECO_START_DIR holds the routed top (6_final odb, def, sdc and spef) that the
# change starts from, and ECO_SETTINGS the change script's own variables.
ECO_CHANGE    ?=
ECO_START_SHA ?=
ECO_START_DIR ?= $(kde_engine_RESULTS)
ECO_SETTINGS  ?=
ECO_LIB       := $(abspath eco/eco_lib.tcl)

kde_engine_ECO_RESULTS := $(kde_engine_WORK)/results/$(LAYOUT_KIT)/kde_engine/eco
kde_engine_ECO_REPORTS := $(kde_engine_WORK)/reports/$(LAYOUT_KIT)/kde_engine/eco
ECO_REPORT             := $(kde_engine_ECO_REPORTS)/eco_change.txt

.PHONY: eco-given
eco-given:
	@test -n "$(ECO_CHANGE)" -a -n "$(ECO_START_SHA)" \
	  || { echo "eco: FAIL, give ECO_CHANGE=eco/NAME.tcl and ECO_START_SHA=<sha256 of the start's 6_final.def>"; exit 1; }
	@test -f "$(ECO_CHANGE)" || { echo "eco: FAIL, no change script $(ECO_CHANGE)"; exit 1; }

# ----------------------------------------------------------------------------
# Change of the routed database
# ----------------------------------------------------------------------------
# The change runs in the router only if the start's DEF has the given hash,
# and writes the changed layout as the flow's fill stage of its own variant.
$(BUILD)/kde_engine/stamps/eco: $(ECO_CHANGE) $(ECO_LIB) $(ECO_START_DIR)/6_final.def FORCE | eco-given
	$(call content_stamp,rm -f $(kde_engine_ECO_RESULTS)/6_1_fill.odb,$(ECO_SETTINGS) $(ECO_START_SHA))

$(kde_engine_ECO_RESULTS)/6_1_fill.odb: $(BUILD)/kde_engine/stamps/eco
	@test "$$(sha256sum < $(ECO_START_DIR)/6_final.def | cut -c1-64)" = "$(ECO_START_SHA)" \
	  || { echo "eco: FAIL, $(ECO_START_DIR)/6_final.def does not have sha256 $(ECO_START_SHA)"; exit 1; }
	@echo "eco: start $(ECO_START_DIR)/6_final.def (sha256 $(ECO_START_SHA))"
	mkdir -p $(kde_engine_ECO_RESULTS) $(kde_engine_ECO_REPORTS)
	ECO_START=$(abspath $(ECO_START_DIR))/6_final.odb ECO_START_SDC=$(abspath $(ECO_START_DIR))/6_final.sdc ECO_LIB=$(ECO_LIB) \
	  $(ECO_SETTINGS) ECO_REPORT=$(ECO_REPORT) \
	  $(kde_engine_FLOW) FLOW_VARIANT=eco OPENROAD_EXE=$(PNR_EXE) \
	    RUN_SCRIPT=$(abspath $(ECO_CHANGE)) RUN_LOG_NAME_STEM=eco_change run
	cp $(ECO_START_DIR)/6_final.sdc $(kde_engine_ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START_DIR)/6_final.sdc $(kde_engine_ECO_RESULTS)/6_final.sdc

# The flow's final report and GDS merge of the variant
$(kde_engine_ECO_RESULTS)/6_final.def: $(kde_engine_ECO_RESULTS)/6_1_fill.odb
	$(kde_engine_FLOW) FLOW_VARIANT=eco OPENROAD_EXE=$(PNR_EXE) do-6_report do-gds

# ----------------------------------------------------------------------------
# Slack of the changed paths
# ----------------------------------------------------------------------------
# Before and after, each layout in a session of its own with the flow's own
# extraction, since timing in the session that edited the database does not
# see the edit. The paths are those that the change script watches, and
# those through the change's own nets. Sign-off's figures are in its reports.
eco_slack = SLACK_DB=$(1)/6_final.odb SLACK_SDC=$(1)/6_final.sdc SLACK_SPEF=$(1)/6_final.spef \
  SLACK_OUT=$(kde_engine_ECO_REPORTS)/slack_$(2).txt \
  SLACK_WATCH="$$(sed -n 's/^watch: //p' $(ECO_REPORT) | tr '\n' ' ')" \
  $(kde_engine_FLOW) FLOW_VARIANT=eco OPENROAD_EXE=$(PNR_EXE) \
    RUN_SCRIPT=$(abspath eco/changed_slack.tcl) RUN_LOG_NAME_STEM=eco_slack_$(2) run > /dev/null

ECO_SLACK := $(kde_engine_ECO_REPORTS)/slack_after.txt

$(ECO_SLACK): $(kde_engine_ECO_RESULTS)/6_final.def eco/changed_slack.tcl
	rm -f $(kde_engine_ECO_REPORTS)/slack_*.txt
	$(call eco_slack,$(abspath $(ECO_START_DIR)),before)
	$(call eco_slack,$(kde_engine_ECO_RESULTS),after)
	@echo "slack of the changed paths, flow's extraction, before and after:"
	@cat $(kde_engine_ECO_REPORTS)/slack_before.txt $(kde_engine_ECO_REPORTS)/slack_after.txt

.PHONY: kde_engine-eco
kde_engine-eco: eco-given
	$(MAKE) --no-print-directory $(ECO_SLACK)

$(kde_engine_FINAL_DEF): kde_engine-final

# ----------------------------------------------------------------------------
# Dry run of the spare choice
# ----------------------------------------------------------------------------
# Release 1.3's decode tree of the RESULTS counter, placed by the library's
# spare choice on a routed top that is only read. It fails where the counter
# or enough free spares are missing, or the farthest gate lies beyond the
# spare reach (specification, section 9.4). PART names the top.
ECO_SPARE_DB       ?= $($(TOP_LEVEL)_SIGNED)/6_final.odb
ECO_COUNTER        ?= u_regport_core.result_count_q
ECO_CLUSTERS_FIRST ?= register_port
ECO_REACH          ?= 200
ECO_SPARE_REPORT   ?= $($(TOP_LEVEL)_WORK)/reports/$(LAYOUT_KIT)/$(TOP_LEVEL)/eco/spare_choice.txt

.PHONY: eco-spare-choice
eco-spare-choice:
	@test -f $(ECO_SPARE_DB) || { echo "eco-spare-choice: FAIL, no routed top $(ECO_SPARE_DB)"; exit 1; }
	@mkdir -p $(dir $(ECO_SPARE_REPORT))
	@rm -f $(ECO_SPARE_REPORT)
	ECO_LIB=$(ECO_LIB) SPARE_DB=$(abspath $(ECO_SPARE_DB)) SPARE_REPORT=$(abspath $(ECO_SPARE_REPORT)) \
	  ECO_COUNTER=$(ECO_COUNTER) ECO_CLUSTERS_FIRST=$(ECO_CLUSTERS_FIRST) ECO_REACH=$(ECO_REACH) \
	  $(PNR_EXE) -no_init -threads 1 -exit eco/spare_choice.tcl > $(ECO_SPARE_REPORT:.txt=.log) 2>&1; \
	  status=$$?; cat $(ECO_SPARE_REPORT) 2>/dev/null || tail -n 20 $(ECO_SPARE_REPORT:.txt=.log); \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(ECO_SPARE_REPORT)
