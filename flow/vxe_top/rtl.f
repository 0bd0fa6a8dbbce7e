rtl/vxe_pkg.sv
rtl/vxe_clock_gate.sv
rtl/vxe_reset_sync.sv
rtl/vxe_skid_buffer.sv
rtl/vxe_distributor.sv
rtl/vxe_station.sv
rtl/vxe_collector.sv
rtl/vxe_cfg_slave.sv
rtl/vxe_cfg_core.sv
rtl/vxe_top.sv
