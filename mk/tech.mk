# ----------------------------------------------------------------------------
# tech.mk   Kit update variant against the installed kit
# ----------------------------------------------------------------------------

.PHONY: tech-check tech-check-rejects

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

TECH_CHECK_OUT     := build/tech_check
TECH_CHECK_VARIANT := build/tech/update
TECH_CHECK_BASE    := build/tech/base
TECH_CHECK_SCALE   := 1.15
TECH_CHECK         = $(CHECKS_PIN) python3 flow/tech/check_variant.py --base $(TECH_CHECK_BASE) \
                     --scale $(TECH_CHECK_SCALE) --variant

check-rejects: tech-check-rejects

# Both variants are set up as make tech does it; the base one gives the bans
# that every variant holds
tech_check_setup = $(MAKE) --no-print-directory tech VARIANT=update && \
                   $(MAKE) --no-print-directory tech VARIANT=base

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

tech-check:
	@$(tech_check_setup)
	@mkdir -p $(TECH_CHECK_OUT)
	@$(TECH_CHECK) $(TECH_CHECK_VARIANT) > $(TECH_CHECK_OUT)/tech_check.rpt 2>&1 || \
	    { cat $(TECH_CHECK_OUT)/tech_check.rpt; exit 1; }
	@grep "^bans:\|CHECK PASS" $(TECH_CHECK_OUT)/tech_check.rpt
	@echo "report: $(TECH_CHECK_OUT)/tech_check.rpt"

# ----------------------------------------------------------------------------
# Rejected variants
# ----------------------------------------------------------------------------

TECH_REJECTS := $(TECH_CHECK_OUT)/rejects

# $(call tech_copy,NAME): a copy of the update's set-up whose settings name
# the copy's own files
tech_copy = rm -rf $(TECH_REJECTS)/$(1) && cp -r $(TECH_CHECK_VARIANT) $(TECH_REJECTS)/$(1) && \
    sed -i "s|$$(cd $(TECH_CHECK_VARIANT) && pwd -P)|$$(cd $(TECH_REJECTS)/$(1) && pwd -P)|" \
    $(TECH_REJECTS)/$(1)/tech.mk $(TECH_REJECTS)/$(1)/tech.tcl

# $(call tech_reject,NAME,VARIANT,MESSAGE): the check must fail with the message
tech_reject = if $(TECH_CHECK) $(2) > $(TECH_REJECTS)/$(1).log 2>&1; then cat $(TECH_REJECTS)/$(1).log; \
    echo "tech check: $(1) passed a bad variant"; exit 1; \
    elif ! grep -F -m 1 "$(3)" $(TECH_REJECTS)/$(1).log; then cat $(TECH_REJECTS)/$(1).log; \
    echo "tech check: $(1) failed without its fault"; exit 1; \
    else echo "tech check rejects $(1)"; fi

tech_missing := AOI333xp33_ASAP7_75t_R (AOI, 9 inputs) is not on the list

# The base set-up posing as the update, M8 capacitance scaled, M3 resistance
# changed, a banned cell left off the list and a free cell put on it
tech-check-rejects:
	@$(tech_check_setup)
	@mkdir -p $(TECH_REJECTS)
	@$(call tech_reject,base,$(TECH_CHECK_BASE),layer RC M2 capacitance x 1.00000)
	@$(call tech_copy,metal8)
	@awk '/^Metal /{metal = $$2; section = $$3} \
	      metal == 8 && section != "RESOVER" && NF == 4 && $$1 ~ /^[0-9.]/ {$$2 *= 1.15; $$3 *= 1.15} {print}' \
	    $(TECH_CHECK_VARIANT)/rcx_patterns.rules > $(TECH_REJECTS)/metal8/rcx_patterns.rules
	@$(call tech_reject,metal8,$(TECH_REJECTS)/metal8,(M8 OVER) column 3)
	@$(call tech_copy,resistance)
	@sed -i 's/^\(set_layer_rc -layer M3 .*-resistance \)\S*/\13.70000E-02/' $(TECH_REJECTS)/resistance/set_rc.tcl
	@$(call tech_reject,resistance,$(TECH_REJECTS)/resistance,layer RC M3 resistance)
	@$(call tech_copy,missing)
	@sed -i '/\bAOI333xp33_ASAP7_75t_R\b/d' $(TECH_REJECTS)/missing/dont_use.txt $(TECH_REJECTS)/missing/tech.tcl
	@$(call tech_reject,missing,$(TECH_REJECTS)/missing,$(tech_missing))
	@$(call tech_copy,extra)
	@echo INVx1_ASAP7_75t_SL >> $(TECH_REJECTS)/extra/dont_use.txt
	@$(call tech_reject,extra,$(TECH_REJECTS)/extra,INVx1_ASAP7_75t_SL is on the list but in neither banned group)
