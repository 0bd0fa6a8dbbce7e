rtl/vxe_pkg.sv
rtl/vxe_clock_gate.sv
rtl/vxe_sram_256x64.sv
rtl/vxe_lane_cfg.sv
rtl/vxe_lane_fifo.sv
rtl/vxe_ingest.sv
rtl/vxe_scatter.sv
rtl/vxe_divider.sv
rtl/vxe_mean_fifo.sv
rtl/vxe_scan.sv
rtl/vxe_linear.sv
rtl/vxe_segmax.sv
rtl/vxe_lane.sv
