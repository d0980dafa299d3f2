# Static IR analysis of VDD on a four-cell block
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -voltage_file VDD.voltage.csv
