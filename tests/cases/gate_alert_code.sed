# bits 0 and 1 of the alert code exchanged at the top's output buffers
s/\.Y\(alert_data\[48\]\)/.Y(alert_data[49])/
t
s/\.Y\(alert_data\[49\]\)/.Y(alert_data[48])/
