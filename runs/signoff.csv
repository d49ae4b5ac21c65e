name,figure,value
augite_cfr,excepted_endpoints,1443
augite_cfr,exceptions,31
augite_cfr,hold_slack_ns,6.1e-05
augite_cfr,max_delays_ns,8.709
augite_cfr,period_ns,0.709
augite_cfr,setup_slack_ns,0.018371
augite_cfr,timed_endpoints,109061
