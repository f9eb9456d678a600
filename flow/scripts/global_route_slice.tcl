# the repair after global routing keeps margins for what detailed routing adds to setup and hold
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 15
