rtl/clock_gate.v
rtl/reset_control.v
rtl/time_counter.v
rtl/axi_slave.v
rtl/config_bridge.v
rtl/ssid_copy.v
rtl/ssid_table.v
rtl/ingress_stage.v
rtl/egress_stage.v
rtl/root_gate_control.v
rtl/policy_mapper.v
