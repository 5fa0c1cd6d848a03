# ==============================================================================
# hops.mk              Placed slack of the hops between units
# ==============================================================================

# Pairs of units, from and to: the walk down the levels, ROOT into level 0,
# the tap of level 6 into the exact stage, level 7 into MERGE, and the write
# bus from the control unit into every level, the exact stage and ROOT, and
# each level's own read and compare paths. The script adds the port paths
# and, where the build gates the macro clocks, each gate's enable.
HOPS := u_ingress u_root  u_root u_level0  u_level0 u_level1  u_level1 u_level2  u_level2 u_level3 \
        u_level3 u_level4  u_level4 u_level5  u_level5 u_level6  u_level6 u_level7 \
        u_level6 u_exact  u_level7 u_merge  u_exact u_merge  u_merge u_record \
        u_control u_root  u_control u_level0  u_control u_level1  u_control u_level2  u_control u_level3 \
        u_control u_level4  u_control u_level5  u_control u_level6  u_control u_level7  u_control u_exact \
        u_level0 u_level0  u_level1 u_level1  u_level2 u_level2  u_level3 u_level3 \
        u_level4 u_level4  u_level5 u_level5  u_level6 u_level6  u_level7 u_level7
HOP_STAGE  ?= 9_place
HOP_REPORT ?= $(BUILD)/reports/hops_$(HOP_STAGE).txt

# The report stops where a unit has no register or a hop no timed path.
.PHONY: hop-slack
hop-slack: $(BUILD)/./$(HOP_STAGE).odb flow/hop_slack.tcl
	@mkdir -p $(dir $(HOP_REPORT)) $(LOGS)
	$(call logged,hops_$(HOP_STAGE),LIR_HOP_STAGE=$(HOP_STAGE) LIR_HOP_REPORT=$(HOP_REPORT) LIR_HOPS="$(HOPS)" \
	  $(call run_layout,flow/hop_slack.tcl))
	@cat $(HOP_REPORT)
