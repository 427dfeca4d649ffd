module mmr_frontend #(
  parameter int DESC_DEPTH = 2
) (
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic [31:0]  rx_data0,
  input  logic [3:0]   rx_ctrl0,
  output logic         rx_verify0,
  output logic         rx_respond0,
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic [31:0]  rx_data1,
  input  logic [3:0]   rx_ctrl1,
  output logic         rx_verify1,
  output logic         rx_respond1,
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic [31:0]  rx_data2,
  input  logic [3:0]   rx_ctrl2,
  output logic         rx_verify2,
  output logic         rx_respond2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic [31:0]  rx_data3,
  input  logic [3:0]   rx_ctrl3,
  output logic         rx_verify3,
  output logic         rx_respond3,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [1:0]   out_port,
  output logic         out_class,
  output logic         out_first,
  output logic         out_last,
  output logic [3:0]   out_bytes,
  output logic         out_error,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_vector,
  output logic [1:0]   desc_port,
  output logic         desc_class,
  output logic [10:0]  desc_length,
  output logic [3:0]   desc_status,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  localparam int DESC_WIDTH = 155;

  // port pins as arrays
  logic [3:0]        rx_clock_pin;
  logic [3:0]        rx_reset_pin_n;
  logic [3:0][31:0]  rx_data_pin;
  logic [3:0][3:0]   rx_ctrl_pin;
  logic [3:0]        rx_verify_pin;
  logic [3:0]        rx_respond_pin;

  assign rx_clock_pin = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_reset_pin_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data_pin = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign rx_ctrl_pin = {rx_ctrl3, rx_ctrl2, rx_ctrl1, rx_ctrl0};
  assign rx_verify0 = rx_verify_pin[0];
  assign rx_verify1 = rx_verify_pin[1];
  assign rx_verify2 = rx_verify_pin[2];
  assign rx_verify3 = rx_verify_pin[3];
  assign rx_respond0 = rx_respond_pin[0];
  assign rx_respond1 = rx_respond_pin[1];
  assign rx_respond2 = rx_respond_pin[2];
  assign rx_respond3 = rx_respond_pin[3];

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // core and axi domains
  logic core_reset_n;
  logic axi_clock;
  logic axi_reset_n;

  reset_sync u_core_reset (
    .clock      (core_clk),
    .reset_in_n (core_rst_n),
    .test_mode  (test_mode),
    .reset_n    (core_reset_n)
  );

  clock_mux u_axi_clock_mux (
    .functional_clock (axi_clk),
    .test_clock       (core_clk),
    .test_mode        (test_mode),
    .clock            (axi_clock)
  );

  reset_sync u_axi_reset (
    .clock      (axi_clock),
    .reset_in_n (axi_rst_n),
    .test_mode  (test_mode),
    .reset_n    (axi_reset_n)
  );

  // per-port crossing signals
  logic [3:0]                  rx_clock;
  logic [3:0]                  rx_reset_n;
  logic [3:0]                  express_write_enable;
  logic [3:0][8:0]             express_write_address;
  logic [3:0][31:0]            express_write_data;
  logic [3:0]                  preempt_write_enable;
  logic [3:0][8:0]             preempt_write_address;
  logic [3:0][31:0]            preempt_write_data;
  logic [3:0][9:0]             express_write_gray;
  logic [3:0][9:0]             preempt_write_gray;
  logic [3:0][9:0]             express_read_gray;
  logic [3:0][9:0]             preempt_read_gray;
  logic [3:0][2:0]             express_desc_index;
  logic [3:0][2:0]             preempt_desc_index;
  logic [3:0][DESC_WIDTH-1:0]  express_desc_data;
  logic [3:0][DESC_WIDTH-1:0]  preempt_desc_data;
  logic [3:0][3:0]             express_desc_write_gray;
  logic [3:0][3:0]             preempt_desc_write_gray;
  logic [3:0][3:0]             express_desc_read_gray;
  logic [3:0][3:0]             preempt_desc_read_gray;
  logic [3:0][19:0]            event_gray;
  logic [3:0]                  port_up;
  logic [3:0]                  flushed;

  // core-side signals
  logic [3:0]                  read_clock;
  logic [3:0]                  express_read_enable;
  logic [3:0][8:0]             express_read_address;
  logic [3:0][31:0]            express_read_data;
  logic [3:0]                  preempt_read_enable;
  logic [3:0][8:0]             preempt_read_address;
  logic [3:0][31:0]            preempt_read_data;
  logic [3:0]                  beat_valid;
  logic [3:0]                  beat_ready;
  logic [3:0][127:0]           beat_data;
  logic [3:0]                  beat_class;
  logic [3:0]                  beat_first;
  logic [3:0]                  beat_last;
  logic [3:0][3:0]             beat_bytes;
  logic [3:0]                  beat_error;
  logic [3:0]                  reader_desc_valid;
  logic [3:0]                  reader_desc_ready;
  logic [3:0][127:0]           reader_desc_vector;
  logic [3:0]                  reader_desc_class;
  logic [3:0][10:0]            reader_desc_length;
  logic [3:0][3:0]             reader_desc_status;
  logic [3:0][4:0]             event_pulse;
  logic [3:0]                  running;

  for (genvar port = 0; port < 4; port++) begin : g_port

    // receive domain
    clock_mux u_rx_clock_mux (
      .functional_clock (rx_clock_pin[port]),
      .test_clock       (core_clk),
      .test_mode        (test_mode),
      .clock            (rx_clock[port])
    );

    reset_sync u_rx_reset (
      .clock      (rx_clock[port]),
      .reset_in_n (rx_reset_pin_n[port]),
      .test_mode  (test_mode),
      .reset_n    (rx_reset_n[port])
    );

    rx_port #(
      .DESC_DEPTH (DESC_DEPTH)
    ) u_rx (
      .clock                   (rx_clock[port]),
      .reset_n                 (rx_reset_n[port]),
      .scan_enable             (scan_en),
      .rx_data                 (rx_data_pin[port]),
      .rx_ctrl                 (rx_ctrl_pin[port]),
      .rx_verify               (rx_verify_pin[port]),
      .rx_respond              (rx_respond_pin[port]),
      .express_write_enable    (express_write_enable[port]),
      .express_write_address   (express_write_address[port]),
      .express_write_data      (express_write_data[port]),
      .preempt_write_enable    (preempt_write_enable[port]),
      .preempt_write_address   (preempt_write_address[port]),
      .preempt_write_data      (preempt_write_data[port]),
      .express_write_gray      (express_write_gray[port]),
      .preempt_write_gray      (preempt_write_gray[port]),
      .express_read_gray       (express_read_gray[port]),
      .preempt_read_gray       (preempt_read_gray[port]),
      .express_desc_index      (express_desc_index[port]),
      .preempt_desc_index      (preempt_desc_index[port]),
      .express_desc_data       (express_desc_data[port]),
      .preempt_desc_data       (preempt_desc_data[port]),
      .express_desc_write_gray (express_desc_write_gray[port]),
      .preempt_desc_write_gray (preempt_desc_write_gray[port]),
      .express_desc_read_gray  (express_desc_read_gray[port]),
      .preempt_desc_read_gray  (preempt_desc_read_gray[port]),
      .event_gray              (event_gray[port]),
      .port_up                 (port_up[port]),
      .flushed                 (flushed[port])
    );

    // frame stores, written on the port clock and read on the reader clock
    sram_2p_512x32 u_sram_e (
      .write_clock   (rx_clock[port]),
      .write_enable  (express_write_enable[port]),
      .write_address (express_write_address[port]),
      .write_data    (express_write_data[port]),
      .read_clock    (read_clock[port]),
      .read_enable   (express_read_enable[port]),
      .read_address  (express_read_address[port]),
      .read_data     (express_read_data[port])
    );

    sram_2p_512x32 u_sram_p (
      .write_clock   (rx_clock[port]),
      .write_enable  (preempt_write_enable[port]),
      .write_address (preempt_write_address[port]),
      .write_data    (preempt_write_data[port]),
      .read_clock    (read_clock[port]),
      .read_enable   (preempt_read_enable[port]),
      .read_address  (preempt_read_address[port]),
      .read_data     (preempt_read_data[port])
    );

    // core side
    core_reader #(
      .DESC_DEPTH (DESC_DEPTH)
    ) u_reader (
      .clock                   (core_clk),
      .reset_n                 (core_reset_n),
      .scan_enable             (scan_en),
      .read_clock              (read_clock[port]),
      .express_read_enable     (express_read_enable[port]),
      .express_read_address    (express_read_address[port]),
      .express_read_data       (express_read_data[port]),
      .preempt_read_enable     (preempt_read_enable[port]),
      .preempt_read_address    (preempt_read_address[port]),
      .preempt_read_data       (preempt_read_data[port]),
      .express_write_gray      (express_write_gray[port]),
      .preempt_write_gray      (preempt_write_gray[port]),
      .express_read_gray       (express_read_gray[port]),
      .preempt_read_gray       (preempt_read_gray[port]),
      .express_desc_index      (express_desc_index[port]),
      .preempt_desc_index      (preempt_desc_index[port]),
      .express_desc_data       (express_desc_data[port]),
      .preempt_desc_data       (preempt_desc_data[port]),
      .express_desc_write_gray (express_desc_write_gray[port]),
      .preempt_desc_write_gray (preempt_desc_write_gray[port]),
      .express_desc_read_gray  (express_desc_read_gray[port]),
      .preempt_desc_read_gray  (preempt_desc_read_gray[port]),
      .event_gray              (event_gray[port]),
      .port_up                 (port_up[port]),
      .flushed                 (flushed[port]),
      .beat_valid              (beat_valid[port]),
      .beat_ready              (beat_ready[port]),
      .beat_data               (beat_data[port]),
      .beat_class              (beat_class[port]),
      .beat_first              (beat_first[port]),
      .beat_last               (beat_last[port]),
      .beat_bytes              (beat_bytes[port]),
      .beat_error              (beat_error[port]),
      .desc_valid              (reader_desc_valid[port]),
      .desc_ready              (reader_desc_ready[port]),
      .desc_vector             (reader_desc_vector[port]),
      .desc_class              (reader_desc_class[port]),
      .desc_length             (reader_desc_length[port]),
      .desc_status             (reader_desc_status[port]),
      .event_pulse             (event_pulse[port]),
      .running                 (running[port])
    );

  end

  // output buses
  core_out_arb u_arbiter (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_class         (beat_class),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_bytes         (beat_bytes),
    .beat_error         (beat_error),
    .reader_desc_valid  (reader_desc_valid),
    .reader_desc_ready  (reader_desc_ready),
    .reader_desc_vector (reader_desc_vector),
    .reader_desc_class  (reader_desc_class),
    .reader_desc_length (reader_desc_length),
    .reader_desc_status (reader_desc_status),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_port           (out_port),
    .out_class          (out_class),
    .out_first          (out_first),
    .out_last           (out_last),
    .out_bytes          (out_bytes),
    .out_error          (out_error),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_vector        (desc_vector),
    .desc_port          (desc_port),
    .desc_class         (desc_class),
    .desc_length        (desc_length),
    .desc_status        (desc_status)
  );

  // registers and counters
  logic        reg_write;
  logic [11:0] reg_write_address;
  logic [31:0] reg_write_data;
  logic [3:0]  reg_write_strobe;
  logic [11:0] reg_read_address;
  logic [31:0] reg_read_data;

  core_regs u_regs (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_port         (desc_port),
    .desc_class        (desc_class),
    .desc_status       (desc_status),
    .event_pulse       (event_pulse),
    .running           (running),
    .flushed           (flushed),
    .reg_write         (reg_write),
    .reg_write_address (reg_write_address),
    .reg_write_data    (reg_write_data),
    .reg_write_strobe  (reg_write_strobe),
    .reg_read_address  (reg_read_address),
    .reg_read_data     (reg_read_data)
  );

  axi_slave u_axi (
    .clock             (axi_clock),
    .reset_n           (axi_reset_n),
    .core_ready        (core_reset_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .reg_write         (reg_write),
    .reg_write_address (reg_write_address),
    .reg_write_data    (reg_write_data),
    .reg_write_strobe  (reg_write_strobe),
    .reg_read_address  (reg_read_address),
    .reg_read_data     (reg_read_data)
  );

endmodule
