# Static IR analysis of VSS on a four-cell block
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VSS -voltage_file VSS.voltage.csv
