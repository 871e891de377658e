# ----------------------------------------------------------------------
# final_rules_settings.tcl: limits of the rule report on the final database
# ----------------------------------------------------------------------

set final_rules_threads   2

# Masters that may fill the site kept clear beside a padded cell
set padding_free_masters  {FILLER* DECAP*}

set slvt_share_max        0.35

# Clocks whose insertion delay and skew are reported
set skew_clocks           {clk pclk}
