# ==============================================================================
# power_report_no_clock.sed : sign-off report with its clock power renamed
# ==============================================================================

s/"clock_power_mw":/"clock_power_mw_renamed":/
