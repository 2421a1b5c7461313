rtl/common/daq_pkg.sv
rtl/net/net_pkg.sv
rtl/net/reg_types_pkg.sv
rtl/common/reset_sync.sv
rtl/common/cdc_sync.sv
rtl/common/cdc_bus.sv
rtl/common/async_fifo.sv
rtl/common/status_slice.sv
rtl/net/net_rx_mac.sv
rtl/net/net_tx_mac.sv
rtl/net/delay_stepper.sv
rtl/net/net_rgmii_io.sv
rtl/net/net_rx_parse.sv
rtl/net/net_reg_proto.sv
rtl/net/event_builder.sv
rtl/net/net_stack.sv
rtl/net/net_top.sv
rtl/net/registers.sv
