# the repair after global routing keeps margins for what detailed routing adds to setup, hold and slew
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 15
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
