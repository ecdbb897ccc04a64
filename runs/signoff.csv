name,figure,value
asity_nto,hold_slack_ns,0.005429
asity_nto,period_ns,0.941176
asity_nto,setup_slack_ns,0.019278
