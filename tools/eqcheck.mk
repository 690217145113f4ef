# EQUIVALENCE OF THE NETLISTS WITH THE RTL
BUILD ?= build
EQ_BUILD = $(BUILD)/eq
EQ_THREADS ?= 3
EQ_WALL_S ?= 1800
EQ_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_CELL_LIBS = $(sort $(foreach vt,RVT LVT SLVT,$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
EQ_MACRO_LIBS = $(EQ_LIB_DIR)/fakeregfile_128x64.lib $(EQ_LIB_DIR)/fakeram7_128x64.lib
# The RTL ties the scan outputs low and the layout drives them from the chains,
# so they come off both sides; the jobs hold scan_en at 0.
EQ_SCAN_OUTPUTS = scan_out

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# The newest placed or routed database of a level, else its synthesized netlist.
latest_netlist = $(firstword $(if $(wildcard $(1)),$(shell ls -t $(wildcard $(1)))) $(2))

# TILE
EQ_TILE_RTL ?= $(call design_files,designs/cpr_tile.json)
EQ_TILE_LAYOUTS = $(addprefix $(BUILD)/cpr_tile/stages/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
EQ_TILE_NETLIST ?= $(call latest_netlist,$(EQ_TILE_LAYOUTS),$(BUILD)/cpr_tile/synth/cpr_tile.v)
EQ_TILE_WORK ?= $(EQ_BUILD)/tile
EQ_TILE_STAGES ?= $(BUILD)/cpr_tile/synth/stages

# TOP
EQ_TOP_RTL ?= $(call design_files,designs/cpr.json)
EQ_TOP_LAYOUTS = $(addprefix $(TOP_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)
EQ_TOP_NETLIST ?= $(call latest_netlist,$(EQ_TOP_LAYOUTS),$(TOP_BUILD)/synth/cpr.v)
EQ_TOP_WORK ?= $(EQ_BUILD)/top
EQ_TOP_STAGES ?= $(TOP_BUILD)/synth/stages

.PHONY: eq-tile eq-top eq-tile-fault eq-top-fault

eq-tile:
	$(call eq_prove,$(EQ_TILE_WORK),cpr_tile,tools/eqcheck/cpr_tile.job,$(EQ_TILE_NETLIST),$(EQ_TILE_RTL),,,,$(EQ_TILE_STAGES))

eq-top:
	$(call eq_prove,$(EQ_TOP_WORK),cpr,tools/eqcheck/cpr.job,$(EQ_TOP_NETLIST),$(EQ_TOP_RTL),$(EQ_MACRO_LIBS),cpr_tile,,$(EQ_TOP_STAGES))

# STATUS COUNTS ECO
# The ECO's final top against the patched copy's RTL.
EQ_ECO_RTL ?= $(call design_files,$(BUILD)/cpr_eco/src/designs/cpr_eco.json)
EQ_ECO_NETLIST ?= $(BUILD)/cpr/orfs/results/asap7/cpr/eco/6_final.odb
EQ_ECO_WORK ?= $(EQ_BUILD)/eco

.PHONY: eq-eco
eq-eco:
	$(call eq_prove,$(EQ_ECO_WORK),cpr,tools/eqcheck/cpr.job,$(EQ_ECO_NETLIST),$(EQ_ECO_RTL),$(EQ_MACRO_LIBS),cpr_tile,,$(ECO_BUILD)/synth/stages)

# FAULT
# A netlist with one gate swapped must come out not equivalent (exit 1), not merely fail.
eq-tile-fault:
	mkdir -p $(EQ_BUILD)/fault
	python3 tests/faults/swap_gate.py $(BUILD)/cpr_tile/synth/cpr_tile.v $(EQ_BUILD)/fault/cpr_tile.v
	$(call eq_prove,$(EQ_BUILD)/fault/tile,cpr_tile,tools/eqcheck/cpr_tile.job,$(EQ_BUILD)/fault/cpr_tile.v,$(EQ_TILE_RTL),,,1,$(EQ_TILE_STAGES))

# The top's last netlist with its first AND2 swapped, or the one that EQ_TOP_FAULT_GATE names.
# A fault that shows only after many cycles, such as one in the high bits of a status count,
# ends with no answer and fails here.
EQ_TOP_FAULT_GATE ?=

eq-top-fault:
	@test -s "$(EQ_TOP_NETLIST)" || { echo "eq: cpr: no netlist '$(EQ_TOP_NETLIST)'"; exit 1; }
	mkdir -p $(EQ_BUILD)/fault
	$(call eq_netlist,$(EQ_TOP_NETLIST),$(EQ_BUILD)/fault/cpr_final.v)
	python3 tests/faults/swap_gate.py $(EQ_BUILD)/fault/cpr_final.v $(EQ_BUILD)/fault/cpr.v \
		$(if $(EQ_TOP_FAULT_GATE),--instance '$(EQ_TOP_FAULT_GATE)')
	$(call eq_prove,$(EQ_BUILD)/fault/top,cpr,tools/eqcheck/cpr.job,$(EQ_BUILD)/fault/cpr.v,$(EQ_TOP_RTL),$(EQ_MACRO_LIBS),cpr_tile,1,$(EQ_TOP_STAGES))

# NETLIST
# Written from a database, else copied. The log lies beside it.
define eq_netlist
	case "$(1)" in \
	*.odb) EQ_ODB=$(1) EQ_NETLIST=$(2) $(LAYPNR) -no_init -exit tools/eqcheck/write_netlist.tcl \
		> $(basename $(2)).log 2>&1 || { tail -20 $(basename $(2)).log; exit 1; } ;; \
	*) cp $(1) $(2) ;; \
	esac
endef

# PROOF
# Arguments: work folder, top, job template, netlist (.v or .odb), RTL files,
# macro libraries, black boxes, the exit code expected (0 if none) and the
# folder of the synthesis stages, which guide the search (the hints). The
# checker refuses paths through links and inputs in its own folder, so it runs
# in the resolved work folder and reads everything from in/.
define eq_prove
	@test -n "$(EQ_CELL_LIBS)" || { echo "eq: no cell libraries in '$(EQ_LIB_DIR)'"; exit 1; }
	@test -s "$(4)" || { echo "eq: $(2): no netlist '$(4)'"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in

	@echo "eq: reference of $(2)"
	@$(GATESYN) ref --top $(2) $(addprefix --lib ,$(EQ_CELL_LIBS) $(6)) $(addprefix --blackbox ,$(7)) \
		$(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(5) \
		> $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }

	$(call eq_netlist,$(4),$(1)/netlist.v)
	@test -s $(9)/hints.lec || { echo "eq: $(2): no synthesis stages in '$(9)'"; exit 1; }
	cp -rL $(9) $(1)/in/stages
	python3 tools/eqcheck/box_stages.py $(1)/in/stages $(1)/in/ref.v.boxes
	python3 tools/eqcheck/drop_ports.py $(1)/netlist.v $(1)/in/net.v --top $(2) $(addprefix --port ,$(EQ_SCAN_OUTPUTS))

	@sed -e "s|@LIBERTY@|$$(printf "'%s', " $(EQ_CELL_LIBS) $(6) | sed 's/, $$//')|" \
		-e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" $(3) > $(1)/job.yaml

	@cd "$$(realpath $(1))" || exit 1; \
	start=$$SECONDS; \
	timeout $$(( $(EQ_WALL_S) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	code=$$?; \
	echo $$code > exit_code; \
	echo "eq: $(2) against $(4): exit $$code after $$(( SECONDS - start )) s, $(or $(8),0) expected"; \
	grep -o "Verdict.*" eqcheck.out || tail -5 eqcheck.out; \
	test -s report.json && python3 -c 'import json, sys; print("hints:", (json.load(open(sys.argv[1])).get("hints") or "none")[:200])' report.json; \
	if [ $$code -ne $(or $(8),0) ]; then \
		$(EQCHECK) --version; \
		md5sum in/ref.v in/net.v; \
		python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print("why:", r.get("why")); [print("reason:", x) for x in r.get("reasons") or []]' report.json; \
		tail -20 eqcheck.log; \
	fi; \
	test $$code -eq $(or $(8),0)
endef
