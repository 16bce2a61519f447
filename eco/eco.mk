# ============================================================================
# eco.mk : clock-raise revision at 666.7 ps by timing ECO rounds
# ============================================================================
# Each round starts from the level's routed base database (round 1) or
# from the round before, and changes data cells alone (eco/round.tcl). The
# base's scripts and databases stay as they are. A round is redone when
# the content of its inputs changes.
#
#   make eco-LEVEL   rounds, touched share, equivalence with the base
#                    netlist and GDS of one level
#   make eco         every level in ECO_LEVELS
#
# ECO_LEVELS holds the levels whose base is routed clean and meets timing
# at 694 ps: the log's base does not route, and the top's ECO would start
# from the partitions' ECO views.

ECO        := $(BUILD)/eco
ECO_LEVELS := cfe_reader
ECO_LIMIT  := 4
ECO_ROUNDS := 2

.PHONY: eco $(foreach level,$(LEVELS),eco-$(level) eco-equiv-$(level)) case-eco-touched case-eco-equiv eco-equiv-bad

eco_inputs = $(BUILD)/$(1)/final.odb eco/round.tcl eco/$(1).tcl tools/hooks/eco_round.tcl tools/hooks/route.tcl \
             eco/constraints/$(1).func.sdc eco/constraints/$(1).shift.sdc \
             constraints/cfe_clock.sdc constraints/$(1).ports.sdc $(call SETTINGS,$(1)) \
             $(VIEWS_$(1))

$(ECO_LEVELS:%=$(ECO)/%/round1.stamp): $(ECO)/%/round1.stamp: $(BUILD)/%/final.odb FORCE
	@scripts/stamp.sh $@ $(call eco_inputs,$*)

$(ECO_LEVELS:%=$(ECO)/%/round1.odb): $(ECO)/%/round1.odb: $(ECO)/%/round1.stamp
	$(call eco_round,$*,1,$(BUILD)/$*/final.odb)

# A second round starts from the first. The register that the port
# budgets count from is chosen again on each round's extraction, and the
# reader's first round moved it from an output register to a buffer
# register, which took 18 ps of common clock path from the record outputs:
# the second round repairs them against that choice.
$(ECO_LEVELS:%=$(ECO)/%/round2.stamp): $(ECO)/%/round2.stamp: $(ECO)/%/round1.odb FORCE
	@scripts/stamp.sh $@ $(ECO)/$*/round1.odb $(call eco_inputs,$*)

$(ECO_LEVELS:%=$(ECO)/%/round2.odb): $(ECO)/%/round2.odb: $(ECO)/%/round2.stamp
	$(call eco_round,$*,2,$(ECO)/$*/round1.odb)

# The revision's database is its last round's
$(ECO_LEVELS:%=$(ECO)/%/final.def): $(ECO)/%/final.def: $(ECO)/%/round$(ECO_ROUNDS).odb
	cp $(ECO)/$*/round$(ECO_ROUNDS).def $@
	cp $(ECO)/$*/round$(ECO_ROUNDS).v $(ECO)/$*/final.v
	cp $(ECO)/$*/round$(ECO_ROUNDS).odb $(ECO)/$*/final.odb
	cp $(ECO)/$*/round.after.spef $(ECO)/$*/final.spef
	cp $(ECO)/$*/round.after.reference.txt $(ECO)/$*/final_reference.txt

$(ECO)/%/final.gds: $(ECO)/%/final.def flow/scripts/gds.py
	LEVEL=$* $(PYTHON) flow/scripts/gds.py $(ECO)/$*/final.def $@ \
	  > $(ECO)/$*/gds.log 2>&1 || { tail -20 $(ECO)/$*/gds.log; exit 1; }

# Touched share against the base, at most ECO_LIMIT percent
$(ECO)/%/touched.txt: $(ECO)/%/final.def $(BUILD)/%/final.def eco/touched.py
	$(PYTHON) eco/touched.py $* $(BUILD)/$*/final.def $(ECO)/$*/final.def $(ECO_LIMIT) > $@.tmp; \
	  status=$$?; mv $@.tmp $@; cat $@; exit $$status

$(foreach level,$(LEVELS),$(eval eco-equiv-$(level): $(ECO)/$(level)/final.def ; \
  $$(call prove_netlists,$(level),$(BUILD)/$(level)/final.v,$(ECO)/$(level)/final.v)))

$(foreach level,$(LEVELS),$(eval eco-$(level): $(ECO)/$(level)/touched.txt $(ECO)/$(level)/final.gds eco-equiv-$(level)))

eco: $(foreach level,$(ECO_LEVELS),eco-$(level))

# The touched-share count must fail on its bad case
check-cases: case-eco-touched
case-eco-touched:
	@mkdir -p $(CASES)/eco_touched
	@$(PYTHON) tests/cases/eco_touched/make_case.py $(CASES)/eco_touched
	@checks/expect_failure.sh tests/cases/eco_touched/over.expect $(CASES)/eco_touched.txt \
	  $(PYTHON) eco/touched.py case $(CASES)/eco_touched/base.def $(CASES)/eco_touched/over.def

# The equivalence of a revision with its base must fail on a revision
# netlist with one gate changed (tests/cases/eco_equiv_bad.txt); run on
# the reader's revision, after eco-cfe_reader
case-eco-equiv: $(ECO)/cfe_reader/final.def
	@mkdir -p $(CASES)/eco_equiv
	@perl -pe 'if (!$$done && s/^(\s*)AND2x2_ASAP7_75t_(R|L|SL) /$$1OR2x2_ASAP7_75t_$$2 /) { $$done = 1 }' \
	  $(ECO)/cfe_reader/final.v > $(CASES)/eco_equiv/bad.v
	@checks/expect_failure.sh tests/cases/eco_equiv_bad.txt $(CASES)/eco_equiv.txt \
	  $(MAKE) --no-print-directory eco-equiv-bad
eco-equiv-bad:
	$(call prove_netlists,cfe_reader,$(BUILD)/cfe_reader/final.v,$(CASES)/eco_equiv/bad.v)
