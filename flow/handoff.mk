# ============================================================================
# handoff.mk : hand-off views of every level and revision
# ============================================================================
# make handoff writes, under build/handoff/REVISION/LEVEL/, the GDS, the
# LEF, the timing views at the slow and fast corners, the final netlist,
# the extraction under each corner's name and the constraints of each
# mode. The kit's extraction rules have one corner, so both SPEF files
# hold the same extraction. The functional SDC must count its port budgets
# from the register that the final timing counted from. Nothing of it is
# committed.

HANDOFF := $(BUILD)/handoff

.PHONY: handoff case-handoff-reference

# $(call handoff_rules,REVISION,LEVEL,RUN_DIR,SDC_DIR)
define handoff_rules
$(HANDOFF)/$(1)/$(2)/done: $(3)/final.gds $(3)/final.def flow/scripts/handoff.tcl $(VIEWS_$(2))
	rm -rf $(HANDOFF)/$(1)/$(2)
	mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(3)/final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(3)/final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	cp $(3)/final.spef $(HANDOFF)/$(1)/$(2)/$(2).SS.spef
	cp $(3)/final.spef $(HANDOFF)/$(1)/$(2)/$(2).FF.spef
	$$(call handoff_session,$(2),$(3),$(HANDOFF)/$(1)/$(2),$(4),view,SS)
	$$(call handoff_session,$(2),$(3),$(HANDOFF)/$(1)/$(2),$(4),view,FF)
	$$(call handoff_session,$(2),$(3),$(HANDOFF)/$(1)/$(2),$(4),sdc,func)
	$$(call handoff_session,$(2),$(3),$(HANDOFF)/$(1)/$(2),$(4),sdc,shift)
	checks/same_reference.sh $(3)/final_reference.txt $(HANDOFF)/$(1)/$(2)/$(2).func.reference.txt
	touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,base,$(level),$(BUILD)/$(level),constraints)))
$(foreach level,$(ECO_LEVELS),$(eval $(call handoff_rules,eco,$(level),$(BUILD)/eco/$(level),eco/constraints)))

handoff: $(foreach level,$(LEVELS),$(HANDOFF)/base/$(level)/done) \
         $(foreach level,$(ECO_LEVELS),$(HANDOFF)/eco/$(level)/done)

# The reference comparison must fail on two files that name different
# registers
check-cases: case-handoff-reference
case-handoff-reference:
	@mkdir -p $(CASES)
	@checks/expect_failure.sh tests/cases/handoff_reference/case.txt $(CASES)/handoff_reference.txt \
	  checks/same_reference.sh tests/cases/handoff_reference/final.txt tests/cases/handoff_reference/handoff.txt
