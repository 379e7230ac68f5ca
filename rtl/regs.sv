// Register file, alarms and interrupt behind the SPI port.
module regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_toggle,
  input  logic         req_read,
  input  logic [14:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic [31:0]  rd_data,

  input  logic [2:0]   los,
  input  logic [2:0]   ds3_oof,
  input  logic [20:0]  ds2_oof,
  input  logic         aligned,
  input  logic         mark_err,
  input  logic         slip,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic [7:0]   mbist_fail,
  input  logic [15:0]  mbist_cycles,

  output logic [2:0]   port_reset,
  output logic         bus_reset,
  output logic         mbist_start,
  output logic [127:0] j1_trace,
  output logic         irq_n,

  output logic         cnt_rd_req,
  output logic [6:0]   cnt_rd_chan,
  input  logic         cnt_rd_ack,
  input  logic [31:0]  cnt_rd_data
);

  localparam logic [14:0] ADDR_ID = 15'h000;
  localparam logic [14:0] ADDR_CONTROL = 15'h001;
  localparam logic [14:0] ADDR_STATUS = 15'h002;
  localparam logic [14:0] ADDR_ALARM = 15'h003;
  localparam logic [14:0] ADDR_IRQ_ENABLE = 15'h004;
  localparam logic [14:0] ADDR_MBIST = 15'h005;
  localparam logic [14:0] ADDR_MBIST_CYCLES = 15'h006;
  localparam logic [14:0] ADDR_J1_TRACE = 15'h010;
  localparam logic [14:0] ADDR_COUNT = 15'h100;
  localparam int          COUNT_WORDS = 84;

  localparam logic [31:0] ID_VALUE = 32'h5654_4D31;
  localparam logic [12:0] IRQ_ENABLE_RESET = 13'h1800;

  // REQUEST CROSSING

  logic        toggle_sync;
  logic        toggle_seen;
  logic        cmd_valid;
  logic        cmd_read;
  logic [14:0] cmd_addr;
  logic [31:0] cmd_wdata;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      cmd_valid <= toggle_sync ^ toggle_seen;
    end
  end

  // The SCK side holds command, address and data from the toggle on, so they
  // are stable when the synchronised toggle change opens their clock gate.
  logic cmd_clk;

  clk_gate u_cmd_gate (
    .clk     (clk),
    .en      (toggle_sync != toggle_seen),
    .test_en (scan_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_read <= 1'b0;
      cmd_addr <= '0;
      cmd_wdata <= '0;
    end else begin
      cmd_read <= req_read;
      cmd_addr <= req_addr;
      cmd_wdata <= req_wdata;
    end
  end

  // ACCESS DECODE

  logic cmd_write;
  logic count_hit;

  assign cmd_write = cmd_valid & ~cmd_read;
  assign count_hit = (cmd_addr >= ADDR_COUNT) & (cmd_addr < ADDR_COUNT + 15'(COUNT_WORDS));

  logic       control_write;
  logic       irq_enable_write;
  logic [3:0] j1_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_write <= 1'b0;
      irq_enable_write <= 1'b0;
      j1_write <= '0;
      mbist_start <= 1'b0;
    end else begin
      control_write <= cmd_write & (cmd_addr == ADDR_CONTROL);
      irq_enable_write <= cmd_write & (cmd_addr == ADDR_IRQ_ENABLE);
      for (int i = 0; i < 4; i++) begin
        j1_write[i] <= cmd_write & (cmd_addr == ADDR_J1_TRACE + 15'(i));
      end
      mbist_start <= cmd_write & (cmd_addr == ADDR_MBIST) & cmd_wdata[0];
    end
  end

  // CONFIGURATION REGISTERS

  logic       control_clk;
  logic       irq_enable_clk;
  logic [3:0] j1_clk;
  logic [3:0] control;
  logic [12:0] irq_enable;
  logic [31:0] j1_word [4];

  clk_gate u_control_gate (
    .clk     (clk),
    .en      (control_write),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  clk_gate u_irq_enable_gate (
    .clk     (clk),
    .en      (irq_enable_write),
    .test_en (scan_en),
    .gclk    (irq_enable_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= cmd_wdata[3:0];
    end
  end

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= IRQ_ENABLE_RESET;
    end else begin
      irq_enable <= cmd_wdata[12:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_j1
    clk_gate u_j1_gate (
      .clk     (clk),
      .en      (j1_write[i]),
      .test_en (scan_en),
      .gclk    (j1_clk[i])
    );

    logic [31:0] word;

    always_ff @(posedge j1_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= cmd_wdata;
      end
    end

    assign j1_word[i] = word;
  end

  assign port_reset = control[2:0];
  assign bus_reset = control[3];
  assign j1_trace = {j1_word[0], j1_word[1], j1_word[2], j1_word[3]};

  // ALARMS AND INTERRUPT

  logic [2:0]  los_last;
  logic [2:0]  ds3_oof_last;
  logic [20:0] ds2_oof_last;
  logic        mbist_done_last;
  logic [2:0]  ds2_rose;
  logic        done_rose;
  logic [12:0] alarm;
  logic [12:0] alarm_set;
  logic [12:0] alarm_clear;

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      ds2_rose[port] = |(ds2_oof[7*port +: 7] & ~ds2_oof_last[7*port +: 7]);
    end
  end

  assign done_rose = mbist_done & ~mbist_done_last;
  assign alarm_set = {done_rose & (mbist_fail != '0),
                      done_rose,
                      slip,
                      mark_err,
                      ds2_rose,
                      ds3_oof & ~ds3_oof_last,
                      los & ~los_last};
  assign alarm_clear = (cmd_write && cmd_addr == ADDR_ALARM) ? cmd_wdata[12:0] : '0;

  // Inputs that are high out of reset do not raise an alarm until they fall
  // and rise again, so the last values start at one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      los_last <= '1;
      ds3_oof_last <= '1;
      ds2_oof_last <= '1;
      mbist_done_last <= 1'b0;
      alarm <= '0;
      irq_n <= 1'b1;
    end else begin
      los_last <= los;
      ds3_oof_last <= ds3_oof;
      ds2_oof_last <= ds2_oof;
      mbist_done_last <= mbist_done;
      alarm <= (alarm & ~alarm_clear) | alarm_set;
      irq_n <= ~|(alarm & irq_enable);
    end
  end

  // READ DATA

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (cmd_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONTROL:      read_value = {28'b0, control};
      ADDR_STATUS:       read_value = {2'b0, mbist_done, mbist_busy, aligned, ds2_oof, ds3_oof, los};
      ADDR_ALARM:        read_value = {19'b0, alarm};
      ADDR_IRQ_ENABLE:   read_value = {19'b0, irq_enable};
      ADDR_MBIST:        read_value = {8'b0, mbist_fail, 6'b0, mbist_done, mbist_busy, 8'b0};
      ADDR_MBIST_CYCLES: read_value = {16'b0, mbist_cycles};
      ADDR_J1_TRACE:         read_value = j1_word[0];
      ADDR_J1_TRACE + 15'd1: read_value = j1_word[1];
      ADDR_J1_TRACE + 15'd2: read_value = j1_word[2];
      ADDR_J1_TRACE + 15'd3: read_value = j1_word[3];
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_rd_req <= 1'b0;
      cnt_rd_chan <= '0;
    end else begin
      cnt_rd_req <= cmd_valid & cmd_read & count_hit;
      if (cmd_valid && cmd_read && count_hit) cnt_rd_chan <= cmd_addr[6:0];
    end
  end

  logic register_read;
  logic rd_clk;

  assign register_read = cmd_valid && cmd_read && !count_hit;

  clk_gate u_rd_gate (
    .clk     (clk),
    .en      (register_read || cnt_rd_ack),
    .test_en (scan_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (register_read) begin
      rd_data <= read_value;
    end else begin
      rd_data <= cnt_rd_data;
    end
  end

endmodule
