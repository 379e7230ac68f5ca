// Core of the transmultiplexer: three DS3 ports, six elastic stores, the smoother, the mapper and the add bus.
module haramosh_core
  import haramosh_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       ds3_rclk0,
  input  logic       ds3_rclk1,
  input  logic       ds3_rclk2,
  input  logic       ds3_rdata0,
  input  logic       ds3_rdata1,
  input  logic       ds3_rdata2,
  input  logic       ds3_los0,
  input  logic       ds3_los1,
  input  logic       ds3_los2,
  input  logic       add_aclk,
  input  logic       add_mark,
  output logic [7:0] add_data,
  output logic       add_par,
  output logic       add_pl,
  output logic       add_v1,
  input  logic       spi_sck,
  input  logic       spi_csn,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       cnt_strobe,
  output logic       irq_n
);

  // CLOCKS AND RESETS
  logic [2:0] rclk_m;
  logic       aclk_m;
  logic       sck_m;
  logic       core_rst_n;
  logic [2:0] port_rst_n;
  logic       bus_rst_n;
  logic [2:0] rclk_rst_n;
  logic       aclk_rst_n;
  logic       aclk_out_rst_n;
  logic       cnt_strobe_sync;
  logic [2:0] port_reset;
  logic       bus_reset;
  logic       mbist_reset;
  logic       spi_csn_m;

  clk_rst u_clk_rst (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .rclk            ({ds3_rclk2, ds3_rclk1, ds3_rclk0}),
    .aclk            (add_aclk),
    .sck             (spi_sck),
    .port_reset      (port_reset),
    .bus_reset       (bus_reset),
    .mbist_reset     (mbist_reset),
    .cnt_strobe      (cnt_strobe),
    .spi_csn         (spi_csn),
    .rclk_m          (rclk_m),
    .aclk_m          (aclk_m),
    .sck_m           (sck_m),
    .core_rst_n      (core_rst_n),
    .port_rst_n      (port_rst_n),
    .bus_rst_n       (bus_rst_n),
    .rclk_rst_n      (rclk_rst_n),
    .aclk_rst_n      (aclk_rst_n),
    .aclk_out_rst_n  (aclk_out_rst_n),
    .cnt_strobe_sync (cnt_strobe_sync),
    .spi_csn_m       (spi_csn_m)
  );

  // DS3 PORTS
  logic [2:0]        rdata;
  logic [2:0]        los;
  logic [2:0]        los_sync;
  logic [2:0]        ds3_oof;
  logic [20:0]       ds2_oof;
  logic [5:0]        wr_valid;
  logic [5:0]        wr_ready;
  logic [5:0][3:0]   wr_chan;
  logic [5:0][15:0]  wr_data;

  assign rdata = {ds3_rdata2, ds3_rdata1, ds3_rdata0};
  assign los   = {ds3_los2, ds3_los1, ds3_los0};

  for (genvar p = 0; p < 3; p++) begin : g_port
    logic       bit_valid;
    logic       bit_data;
    logic [6:0] ds2_valid;
    logic [6:0] ds2_data;
    logic [27:0] ds1_valid;
    logic [27:0] ds1_data;

    ds3_rx u_rx (
      .rclk       (rclk_m[p]),
      .rclk_rst_n (rclk_rst_n[p]),
      .rdata      (rdata[p]),
      .los        (los[p]),
      .clk        (clk),
      .rst_n      (port_rst_n[p]),
      .bit_valid  (bit_valid),
      .bit_data   (bit_data),
      .los_sync   (los_sync[p])
    );

    ds3_framer u_framer (
      .clk       (clk),
      .rst_n     (port_rst_n[p]),
      .scan_en   (scan_en),
      .bit_valid (bit_valid),
      .bit_data  (bit_data),
      .los       (los_sync[p]),
      .ds2_valid (ds2_valid),
      .ds2_data  (ds2_data),
      .oof       (ds3_oof[p])
    );

    for (genvar m = 0; m < 7; m++) begin : g_ds2
      ds2_demux u_demux (
        .clk       (clk),
        .rst_n     (port_rst_n[p]),
        .scan_en   (scan_en),
        .ds3_oof   (ds3_oof[p]),
        .in_valid  (ds2_valid[m]),
        .in_data   (ds2_data[m]),
        .ds1_valid (ds1_valid[4*m +: 4]),
        .ds1_data  (ds1_data[4*m +: 4]),
        .oof       (ds2_oof[7*p + m])
      );
    end

    ds1_pack u_pack (
      .clk       (clk),
      .rst_n     (port_rst_n[p]),
      .scan_en   (scan_en),
      .ds1_valid (ds1_valid),
      .ds1_data  (ds1_data),
      .wr_valid  (wr_valid[2*p +: 2]),
      .wr_ready  (wr_ready[2*p +: 2]),
      .wr_chan   (wr_chan[2*p +: 2]),
      .wr_data   (wr_data[2*p +: 2])
    );
  end

  // STORE CONTROLLERS
  logic [5:0]        fetch_valid;
  logic [23:0]       fetch_chan;
  logic [23:0]       fetch_count;
  logic [47:0]       fetch_bits;
  logic [5:0]        ev_valid;
  logic [11:0]       ev_type;
  logic [5:0]        ev_active;
  logic [23:0]       ev_chan;
  logic [6*FILL_W-1:0] ev_fill;
  logic [5:0]        ev_room;
  logic [5:0]        slip_valid;
  logic [41:0]       slip_chan;
  logic [5:0]        slip_ready;
  logic [5:0]        store_busy;
  logic [2:0]        port_busy;

  logic [5:0]        es_a_men;
  logic [5:0]        es_a_wen;
  logic [5:0][7:0]   es_a_addr;
  logic [5:0][15:0]  es_a_din;
  logic [5:0]        es_b_men;
  logic [5:0]        es_b_ren;
  logic [5:0][7:0]   es_b_addr;
  logic [5:0][15:0]  es_b_dout;
  logic [5:0][15:0]  es_a_dout;

  for (genvar s = 0; s < 6; s++) begin : g_store
    es_ctrl #(.STORE(s)) u_es_ctrl (
      .clk         (clk),
      .port_rst_n  (port_rst_n[s/2]),
      .bus_rst_n   (bus_rst_n),
      .scan_en     (scan_en),
      .wr_valid    (wr_valid[s]),
      .wr_ready    (wr_ready[s]),
      .wr_chan     (wr_chan[s]),
      .wr_data     (wr_data[s]),
      .fetch_valid (fetch_valid[s]),
      .fetch_chan  (fetch_chan[4*s +: 4]),
      .fetch_count (fetch_count[4*s +: 4]),
      .fetch_bits  (fetch_bits[8*s +: 8]),
      .ev_valid    (ev_valid[s]),
      .ev_type     (ev_type[2*s +: 2]),
      .ev_active   (ev_active[s]),
      .ev_chan     (ev_chan[4*s +: 4]),
      .ev_fill     (ev_fill[FILL_W*s +: FILL_W]),
      .ev_room     (ev_room[s]),
      .slip_valid  (slip_valid[s]),
      .slip_chan   (slip_chan[7*s +: 7]),
      .slip_ready  (slip_ready[s]),
      .busy        (store_busy[s]),
      .a_men       (es_a_men[s]),
      .a_wen       (es_a_wen[s]),
      .a_addr      (es_a_addr[s]),
      .a_din       (es_a_din[s]),
      .b_men       (es_b_men[s]),
      .b_ren       (es_b_ren[s]),
      .b_addr      (es_b_addr[s]),
      .b_dout      (es_b_dout[s])
    );
  end

  assign port_busy = {store_busy[5] | store_busy[4], store_busy[3] | store_busy[2], store_busy[1] | store_busy[0]};

  // ELASTIC STORES
  logic              bist_en;
  logic [5:0]        es_a_bist_men;
  logic [5:0]        es_a_bist_wen;
  logic [5:0]        es_a_bist_ren;
  logic [5:0][7:0]   es_a_bist_addr;
  logic [5:0][15:0]  es_a_bist_din;
  logic [5:0]        es_b_bist_men;
  logic [5:0]        es_b_bist_wen;
  logic [5:0]        es_b_bist_ren;
  logic [5:0][7:0]   es_b_bist_addr;
  logic [5:0][15:0]  es_b_bist_din;

  sram_es u_es0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_en     (bist_en),
    .a_men       (es_a_men[0]),
    .a_wen       (es_a_wen[0]),
    .a_addr      (es_a_addr[0]),
    .a_din       (es_a_din[0]),
    .b_men       (es_b_men[0]),
    .b_ren       (es_b_ren[0]),
    .b_addr      (es_b_addr[0]),
    .b_dout      (es_b_dout[0]),
    .a_bist_men  (es_a_bist_men[0]),
    .a_bist_wen  (es_a_bist_wen[0]),
    .a_bist_ren  (es_a_bist_ren[0]),
    .a_bist_addr (es_a_bist_addr[0]),
    .a_bist_din  (es_a_bist_din[0]),
    .b_bist_men  (es_b_bist_men[0]),
    .b_bist_wen  (es_b_bist_wen[0]),
    .b_bist_ren  (es_b_bist_ren[0]),
    .b_bist_addr (es_b_bist_addr[0]),
    .b_bist_din  (es_b_bist_din[0]),
    .a_dout      (es_a_dout[0])
  );

  sram_es u_es1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_en     (bist_en),
    .a_men       (es_a_men[1]),
    .a_wen       (es_a_wen[1]),
    .a_addr      (es_a_addr[1]),
    .a_din       (es_a_din[1]),
    .b_men       (es_b_men[1]),
    .b_ren       (es_b_ren[1]),
    .b_addr      (es_b_addr[1]),
    .b_dout      (es_b_dout[1]),
    .a_bist_men  (es_a_bist_men[1]),
    .a_bist_wen  (es_a_bist_wen[1]),
    .a_bist_ren  (es_a_bist_ren[1]),
    .a_bist_addr (es_a_bist_addr[1]),
    .a_bist_din  (es_a_bist_din[1]),
    .b_bist_men  (es_b_bist_men[1]),
    .b_bist_wen  (es_b_bist_wen[1]),
    .b_bist_ren  (es_b_bist_ren[1]),
    .b_bist_addr (es_b_bist_addr[1]),
    .b_bist_din  (es_b_bist_din[1]),
    .a_dout      (es_a_dout[1])
  );

  sram_es u_es2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_en     (bist_en),
    .a_men       (es_a_men[2]),
    .a_wen       (es_a_wen[2]),
    .a_addr      (es_a_addr[2]),
    .a_din       (es_a_din[2]),
    .b_men       (es_b_men[2]),
    .b_ren       (es_b_ren[2]),
    .b_addr      (es_b_addr[2]),
    .b_dout      (es_b_dout[2]),
    .a_bist_men  (es_a_bist_men[2]),
    .a_bist_wen  (es_a_bist_wen[2]),
    .a_bist_ren  (es_a_bist_ren[2]),
    .a_bist_addr (es_a_bist_addr[2]),
    .a_bist_din  (es_a_bist_din[2]),
    .b_bist_men  (es_b_bist_men[2]),
    .b_bist_wen  (es_b_bist_wen[2]),
    .b_bist_ren  (es_b_bist_ren[2]),
    .b_bist_addr (es_b_bist_addr[2]),
    .b_bist_din  (es_b_bist_din[2]),
    .a_dout      (es_a_dout[2])
  );

  sram_es u_es3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_en     (bist_en),
    .a_men       (es_a_men[3]),
    .a_wen       (es_a_wen[3]),
    .a_addr      (es_a_addr[3]),
    .a_din       (es_a_din[3]),
    .b_men       (es_b_men[3]),
    .b_ren       (es_b_ren[3]),
    .b_addr      (es_b_addr[3]),
    .b_dout      (es_b_dout[3]),
    .a_bist_men  (es_a_bist_men[3]),
    .a_bist_wen  (es_a_bist_wen[3]),
    .a_bist_ren  (es_a_bist_ren[3]),
    .a_bist_addr (es_a_bist_addr[3]),
    .a_bist_din  (es_a_bist_din[3]),
    .b_bist_men  (es_b_bist_men[3]),
    .b_bist_wen  (es_b_bist_wen[3]),
    .b_bist_ren  (es_b_bist_ren[3]),
    .b_bist_addr (es_b_bist_addr[3]),
    .b_bist_din  (es_b_bist_din[3]),
    .a_dout      (es_a_dout[3])
  );

  sram_es u_es4 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_en     (bist_en),
    .a_men       (es_a_men[4]),
    .a_wen       (es_a_wen[4]),
    .a_addr      (es_a_addr[4]),
    .a_din       (es_a_din[4]),
    .b_men       (es_b_men[4]),
    .b_ren       (es_b_ren[4]),
    .b_addr      (es_b_addr[4]),
    .b_dout      (es_b_dout[4]),
    .a_bist_men  (es_a_bist_men[4]),
    .a_bist_wen  (es_a_bist_wen[4]),
    .a_bist_ren  (es_a_bist_ren[4]),
    .a_bist_addr (es_a_bist_addr[4]),
    .a_bist_din  (es_a_bist_din[4]),
    .b_bist_men  (es_b_bist_men[4]),
    .b_bist_wen  (es_b_bist_wen[4]),
    .b_bist_ren  (es_b_bist_ren[4]),
    .b_bist_addr (es_b_bist_addr[4]),
    .b_bist_din  (es_b_bist_din[4]),
    .a_dout      (es_a_dout[4])
  );

  sram_es u_es5 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_en     (bist_en),
    .a_men       (es_a_men[5]),
    .a_wen       (es_a_wen[5]),
    .a_addr      (es_a_addr[5]),
    .a_din       (es_a_din[5]),
    .b_men       (es_b_men[5]),
    .b_ren       (es_b_ren[5]),
    .b_addr      (es_b_addr[5]),
    .b_dout      (es_b_dout[5]),
    .a_bist_men  (es_a_bist_men[5]),
    .a_bist_wen  (es_a_bist_wen[5]),
    .a_bist_ren  (es_a_bist_ren[5]),
    .a_bist_addr (es_a_bist_addr[5]),
    .a_bist_din  (es_a_bist_din[5]),
    .b_bist_men  (es_b_bist_men[5]),
    .b_bist_wen  (es_b_bist_wen[5]),
    .b_bist_ren  (es_b_bist_ren[5]),
    .b_bist_addr (es_b_bist_addr[5]),
    .b_bist_din  (es_b_bist_din[5]),
    .a_dout      (es_a_dout[5])
  );

  // PHASE SMOOTHER
  logic        dec_valid;
  logic [6:0]  dec_chan;
  logic        just_valid;
  logic [6:0]  just_chan;
  logic [1:0]  just;
  logic        cnt_valid;
  logic [6:0]  cnt_chan;
  logic        cnt_neg;
  logic        ph_hold;
  logic        ph_a_men;
  logic        ph_a_wen;
  logic [7:0]  ph_a_addr;
  logic [31:0] ph_a_din;
  logic        ph_b_men;
  logic        ph_b_ren;
  logic [7:0]  ph_b_addr;
  logic [31:0] ph_b_dout;
  logic [31:0] ph_a_dout;
  logic        ph_a_bist_men;
  logic        ph_a_bist_wen;
  logic        ph_a_bist_ren;
  logic [7:0]  ph_a_bist_addr;
  logic [31:0] ph_a_bist_din;
  logic        ph_b_bist_men;
  logic        ph_b_bist_wen;
  logic        ph_b_bist_ren;
  logic [7:0]  ph_b_bist_addr;
  logic [31:0] ph_b_bist_din;

  smoother u_smoother (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .hold       (ph_hold),
    .ev_valid   (ev_valid),
    .ev_type    (ev_type),
    .ev_active  (ev_active),
    .ev_chan    (ev_chan),
    .ev_fill    (ev_fill),
    .ev_room    (ev_room),
    .dec_valid  (dec_valid),
    .dec_chan   (dec_chan),
    .just_valid (just_valid),
    .just_chan  (just_chan),
    .just       (just),
    .cnt_valid  (cnt_valid),
    .cnt_chan   (cnt_chan),
    .cnt_neg    (cnt_neg),
    .port_busy  (port_busy),
    .ph_a_men   (ph_a_men),
    .ph_a_wen   (ph_a_wen),
    .ph_a_addr  (ph_a_addr),
    .ph_a_din   (ph_a_din),
    .ph_b_men   (ph_b_men),
    .ph_b_ren   (ph_b_ren),
    .ph_b_addr  (ph_b_addr),
    .ph_b_dout  (ph_b_dout)
  );

  sram_ph u_ph (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .a_men       (ph_a_men),
    .a_wen       (ph_a_wen),
    .a_addr      (ph_a_addr),
    .a_din       (ph_a_din),
    .b_men       (ph_b_men),
    .b_ren       (ph_b_ren),
    .b_addr      (ph_b_addr),
    .b_dout      (ph_b_dout),
    .bist_en     (bist_en),
    .a_bist_men  (ph_a_bist_men),
    .a_bist_wen  (ph_a_bist_wen),
    .a_bist_ren  (ph_a_bist_ren),
    .a_bist_addr (ph_a_bist_addr),
    .a_bist_din  (ph_a_bist_din),
    .b_bist_men  (ph_b_bist_men),
    .b_bist_wen  (ph_b_bist_wen),
    .b_bist_ren  (ph_b_bist_ren),
    .b_bist_addr (ph_b_bist_addr),
    .b_bist_din  (ph_b_bist_din),
    .a_dout      (ph_a_dout)
  );

  // MAPPER AND ADD BUS
  logic         req_valid;
  logic [11:0]  req_slot;
  logic [1:0]   req_phase;
  logic [3:0]   req_frame;
  logic         out_valid;
  logic [11:0]  out_slot;
  logic [7:0]   out_data;
  logic         out_pl;
  logic         out_v1;
  logic [127:0] j1_trace;
  logic [7:0]   add_data_func;
  logic         mark_err;
  logic         aligned;

  vt_mapper u_mapper (
    .clk         (clk),
    .rst_n       (bus_rst_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_slot    (req_slot),
    .req_phase   (req_phase),
    .req_frame   (req_frame),
    .out_valid   (out_valid),
    .out_slot    (out_slot),
    .out_data    (out_data),
    .out_pl      (out_pl),
    .out_v1      (out_v1),
    .fetch_valid (fetch_valid),
    .fetch_chan  (fetch_chan),
    .fetch_count (fetch_count),
    .fetch_bits  (fetch_bits),
    .dec_valid   (dec_valid),
    .dec_chan    (dec_chan),
    .just_valid  (just_valid),
    .just_chan   (just_chan),
    .just        (just),
    .j1_trace    (j1_trace)
  );

  add_if u_add_if (
    .aclk         (aclk_m),
    .aclk_rst_n   (aclk_rst_n),
    .out_rst_n    (aclk_out_rst_n),
    .add_mark     (add_mark),
    .add_data     (add_data_func),
    .add_par      (add_par),
    .add_pl       (add_pl),
    .add_v1       (add_v1),
    .clk          (clk),
    .rst_n        (bus_rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_slot     (req_slot),
    .req_phase    (req_phase),
    .req_frame    (req_frame),
    .out_valid    (out_valid),
    .out_slot     (out_slot),
    .out_data     (out_data),
    .out_pl       (out_pl),
    .out_v1       (out_v1),
    .mark_err_clk (mark_err),
    .aligned      (aligned)
  );

  test_ctrl u_test_ctrl (
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .add_data_func (add_data_func),
    .add_data_out  (add_data)
  );

  // SPI AND REGISTERS
  logic        req_toggle;
  logic        req_read;
  logic [14:0] req_addr;
  logic [31:0] req_wdata;
  logic [31:0] rd_data;
  logic        slip_seen;
  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic [7:0]  mbist_fail;
  logic [15:0] mbist_cycles;
  logic        cnt_rd_req;
  logic [6:0]  cnt_rd_chan;
  logic        cnt_rd_ack;
  logic [31:0] cnt_rd_data;

  spi_slave u_spi (
    .sck        (sck_m),
    .csn        (spi_csn_m),
    .mosi       (spi_mosi),
    .miso       (spi_miso),
    .rst_n      (rst_n),
    .req_toggle (req_toggle),
    .req_read   (req_read),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rd_data    (rd_data)
  );

  regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_toggle   (req_toggle),
    .req_read     (req_read),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .rd_data      (rd_data),
    .los          (los_sync),
    .ds3_oof      (ds3_oof),
    .ds2_oof      (ds2_oof),
    .aligned      (aligned),
    .mark_err     (mark_err),
    .slip         (slip_seen),
    .mbist_busy   (mbist_busy),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_cycles (mbist_cycles),
    .port_reset   (port_reset),
    .bus_reset    (bus_reset),
    .mbist_start  (mbist_start),
    .j1_trace     (j1_trace),
    .irq_n        (irq_n),
    .cnt_rd_req   (cnt_rd_req),
    .cnt_rd_chan  (cnt_rd_chan),
    .cnt_rd_ack   (cnt_rd_ack),
    .cnt_rd_data  (cnt_rd_data)
  );

  // COUNTERS
  logic        cnt_hold;
  logic        cnt_men;
  logic        cnt_wen;
  logic        cnt_ren;
  logic [7:0]  cnt_addr;
  logic [31:0] cnt_din;
  logic [31:0] cnt_dout;
  logic        cnt_bist_men;
  logic        cnt_bist_wen;
  logic        cnt_bist_ren;
  logic [7:0]  cnt_bist_addr;
  logic [31:0] cnt_bist_din;

  cnt_ctrl u_cnt_ctrl (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .hold       (cnt_hold),
    .cnt_valid  (cnt_valid),
    .cnt_chan   (cnt_chan),
    .cnt_neg    (cnt_neg),
    .slip_valid (slip_valid),
    .slip_chan  (slip_chan),
    .slip_ready (slip_ready),
    .slip_seen  (slip_seen),
    .strobe     (cnt_strobe_sync),
    .rd_req     (cnt_rd_req),
    .rd_chan    (cnt_rd_chan),
    .rd_ack     (cnt_rd_ack),
    .rd_data    (cnt_rd_data),
    .men        (cnt_men),
    .wen        (cnt_wen),
    .ren        (cnt_ren),
    .addr       (cnt_addr),
    .din        (cnt_din),
    .dout       (cnt_dout)
  );

  sram_cnt u_cnt (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bist_en   (bist_en),
    .men       (cnt_men),
    .wen       (cnt_wen),
    .ren       (cnt_ren),
    .addr      (cnt_addr),
    .din       (cnt_din),
    .dout      (cnt_dout),
    .bist_men  (cnt_bist_men),
    .bist_wen  (cnt_bist_wen),
    .bist_ren  (cnt_bist_ren),
    .bist_addr (cnt_bist_addr),
    .bist_din  (cnt_bist_din)
  );

  // MEMORY BIST
  logic       engine_start;
  logic [7:0] engine_done;
  logic [7:0] engine_fail;

  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (mbist_start),
    .engine_done  (engine_done),
    .engine_fail  (engine_fail),
    .mbist_reset  (mbist_reset),
    .ph_hold      (ph_hold),
    .cnt_hold     (cnt_hold),
    .bist_en      (bist_en),
    .engine_start (engine_start),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .cycles       (mbist_cycles)
  );

  // TWO-PORT MARCH
  // The six stores and the phase memory run one march in lock step from one
  // sequencer. Each memory has its own pin registers, capture, compare and
  // result.
  logic [6:0]      march_a_men;
  logic [6:0]      march_a_wen;
  logic [6:0]      march_a_ren;
  logic [6:0]      march_a_din;
  logic [6:0]      march_b_men;
  logic [6:0]      march_b_wen;
  logic [6:0]      march_b_ren;
  logic [6:0]      march_b_din;
  logic [6:0][7:0] march_addr;
  logic       march_check;
  logic       march_value;
  logic       march_port_b;
  logic       march_final;

  mbist_march #(.TWO_PORT(1'b1), .MEMORIES(7)) u_march (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (bist_en),
    .start          (engine_start),
    .a_bist_men     (march_a_men),
    .a_bist_wen     (march_a_wen),
    .a_bist_ren     (march_a_ren),
    .a_bist_din     (march_a_din),
    .b_bist_men     (march_b_men),
    .b_bist_wen     (march_b_wen),
    .b_bist_ren     (march_b_ren),
    .b_bist_din     (march_b_din),
    .bist_addr      (march_addr),
    .compare_check  (march_check),
    .compare_value  (march_value),
    .compare_port_b (march_port_b),
    .compare_final  (march_final)
  );

  for (genvar s = 0; s < 6; s++) begin : g_march_es
    assign es_a_bist_men[s]  = march_a_men[s];
    assign es_a_bist_wen[s]  = march_a_wen[s];
    assign es_a_bist_ren[s]  = march_a_ren[s];
    assign es_a_bist_addr[s] = march_addr[s];
    assign es_a_bist_din[s]  = {16{march_a_din[s]}};
    assign es_b_bist_men[s]  = march_b_men[s];
    assign es_b_bist_wen[s]  = march_b_wen[s];
    assign es_b_bist_ren[s]  = march_b_ren[s];
    assign es_b_bist_addr[s] = march_addr[s];
    assign es_b_bist_din[s]  = {16{march_b_din[s]}};

    mbist_compare #(.WIDTH(16), .TWO_PORT(1'b1)) u_march_compare (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .enable         (bist_en),
      .start          (engine_start),
      .compare_check  (march_check),
      .compare_value  (march_value),
      .compare_port_b (march_port_b),
      .compare_final  (march_final),
      .a_dout         (es_a_dout[s]),
      .b_dout         (es_b_dout[s]),
      .done           (engine_done[s]),
      .fail           (engine_fail[s])
    );
  end

  // phase memory
  assign ph_a_bist_men  = march_a_men[6];
  assign ph_a_bist_wen  = march_a_wen[6];
  assign ph_a_bist_ren  = march_a_ren[6];
  assign ph_a_bist_addr = march_addr[6];
  assign ph_a_bist_din  = {32{march_a_din[6]}};
  assign ph_b_bist_men  = march_b_men[6];
  assign ph_b_bist_wen  = march_b_wen[6];
  assign ph_b_bist_ren  = march_b_ren[6];
  assign ph_b_bist_addr = march_addr[6];
  assign ph_b_bist_din  = {32{march_b_din[6]}};

  mbist_compare #(.WIDTH(32), .TWO_PORT(1'b1)) u_march_ph_compare (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (bist_en),
    .start          (engine_start),
    .compare_check  (march_check),
    .compare_value  (march_value),
    .compare_port_b (march_port_b),
    .compare_final  (march_final),
    .a_dout         (ph_a_dout),
    .b_dout         (ph_b_dout),
    .done           (engine_done[6]),
    .fail           (engine_fail[6])
  );

  // COUNTER MEMORY MARCH
  // The single-port sequencer runs March C- alone and drives port A only.
  logic       cnt_march_din;
  logic       cnt_march_check;
  logic       cnt_march_value;
  logic       cnt_march_final;

  mbist_march #(.TWO_PORT(1'b0)) u_march_cnt (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (bist_en),
    .start          (engine_start),
    .a_bist_men     (cnt_bist_men),
    .a_bist_wen     (cnt_bist_wen),
    .a_bist_ren     (cnt_bist_ren),
    .a_bist_din     (cnt_march_din),
    .b_bist_men     (),
    .b_bist_wen     (),
    .b_bist_ren     (),
    .b_bist_din     (),
    .bist_addr      (cnt_bist_addr),
    .compare_check  (cnt_march_check),
    .compare_value  (cnt_march_value),
    .compare_port_b (),
    .compare_final  (cnt_march_final)
  );

  assign cnt_bist_din = {32{cnt_march_din}};

  mbist_compare #(.WIDTH(32), .TWO_PORT(1'b0)) u_march_cnt_compare (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (bist_en),
    .start          (engine_start),
    .compare_check  (cnt_march_check),
    .compare_value  (cnt_march_value),
    .compare_port_b (1'b0),
    .compare_final  (cnt_march_final),
    .a_dout         (cnt_dout),
    .b_dout         ('0),
    .done           (engine_done[7]),
    .fail           (engine_fail[7])
  );

  // SPARE REGISTERS
  spare_flops #(
    .COUNT (SPARE_FLOPS)
  ) u_spares (
    .clk   (clk),
    .rst_n (core_rst_n)
  );

endmodule
