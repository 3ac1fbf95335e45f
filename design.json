{
  "top": "aal5_sar",
  "files": [
    "rtl/async_fifo.sv",
    "rtl/buffer_manager.sv",
    "rtl/cell_scheduler.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/crc32_advance.sv",
    "rtl/crc32_step.sv",
    "rtl/csr_port.sv",
    "rtl/dma_pipe.sv",
    "rtl/frame_reader.sv",
    "rtl/pacing_calendar.sv",
    "rtl/payload_buffer.sv",
    "rtl/pkt_in_port.sv",
    "rtl/pkt_out_port.sv",
    "rtl/reassembly.sv",
    "rtl/reset_sync.sv",
    "rtl/segmenter.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/timeout_scanner.sv",
    "rtl/utopia_rx.sv",
    "rtl/utopia_tx.sv",
    "rtl/aal5_sar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "cell_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "pkt_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cell_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pkt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aal5_sar_tb",
    "files": [
      "tb/aal5_tb_pkg.sv",
      "tb/utopia_rx_phys.sv",
      "tb/utopia_tx_phys.sv",
      "tb/packet_source.sv",
      "tb/packet_sink.sv",
      "tb/register_host.sv",
      "tb/aal5_sar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 27,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=reset_core",
      "+test=reset_cell",
      "+test=reset_pkt",
      "+test=reset_reg",
      "+test=rx_errors",
      "+test=same_vci",
      "+test=lengths",
      "+test=registers",
      "+test=tx_limits",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aal5_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/aal5_sar.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_cycles_per_cell",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ATM data acquisition card: AAL5 SAR on FPGA (thesis), section 2.1.6.2"
    ]
  }
}
