# ============================================================================
# pnr_stage.tcl : laypnr hook around one stage of the flow
# ============================================================================

# Under --no-guess laypnr stops at a constraint that matches nothing and
# ends the run by the checks of the steps it ran, slack and limits among
# them. Slack is closed in later stages and only reported before, so each
# stage names the checks that it must pass.
check_run $::env(STAGE_CHECKS)

source $::env(STAGE_SCRIPT)
