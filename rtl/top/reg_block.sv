// Register port and top registers

module reg_block (
  input  logic             clk,
  // Assertions use the reset synchronously in disable iff
  // verilator lint_off SYNCASYNCNET
  input  logic             rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic             request_seen,
  // The port's address, data and direction, registered beside the port
  input  logic             write_seen,
  input  logic [11:0]      addr_seen,
  input  logic [15:0]      wdata_seen,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic [3:0]       cfg_req,
  output logic [3:0]       cfg_write,
  output logic [3:0][7:0]  cfg_addr,
  output logic [3:0][15:0] cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][15:0] cfg_rdata,
  output logic [3:0]       cfg_open,
  output logic             busy,
  output logic             gating_enable,
  output logic [7:0]       idle_cycles,
  input  logic [4:0]       gate_open,
  input  logic             record_sent,
  input  logic             copy_dropped
);

  localparam logic [31:0] ID_VALUE = 32'h504C4603;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_IDLE = 8'h02;
  localparam logic [7:0] ADDR_GATES = 8'h03;
  localparam logic [7:0] ADDR_RECORDS = 8'h10;
  localparam logic [7:0] ADDR_COPIES = 8'h11;
  localparam logic [7:0] IDLE_RESET = 8'd16;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_OPEN,
    ST_WAIT
  } state_t;

  state_t       state;
  logic         request_last;
  logic         start;
  logic         write_q;
  logic [3:0]   block_q;
  logic [3:0]   ack_q;
  logic [3:0][15:0] rdata_q;
  logic [1:0]   link_index;
  logic [1:0]   target;
  logic         to_link;
  logic         to_top;
  logic         top_write;
  logic         top_access;
  logic [31:0]  top_rdata;
  logic [31:0]  records;
  logic [15:0]  copies;
  logic [31:0]  records_next;
  logic [15:0]  copies_next;
  logic         records_clear;
  logic         copies_clear;
  logic         clear_all;

  // Add one through a prefix of ANDs
  // Each bit toggles when every bit below it is set. The prefix is formed in
  // log2 steps, so the counters need no carry chain.
  function automatic logic [31:0] increment32(input logic [31:0] value);
    logic [31:0] all_set;
    all_set = value;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        all_set[i] = all_set[i] & all_set[i-span];
      end
    end
    return value ^ {all_set[30:0], 1'b1};
  endfunction

  function automatic logic [15:0] increment16(input logic [15:0] value);
    logic [15:0] all_set;
    all_set = value;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        all_set[i] = all_set[i] & all_set[i-span];
      end
    end
    return value ^ {all_set[14:0], 1'b1};
  endfunction

  // Find the rising edge of the registered request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b0;
    end else begin
      request_last <= request_seen;
    end
  end

  assign start = request_seen & ~request_last & (state == ST_IDLE);

  // Capture address and data for the partition access
  // The start decision reads the port registers on the ungated branch, which
  // hold the pins' values from the edge before the one that saw the request,
  // because the top's clock may have been stopped until that edge. Each
  // partition gets its own copy beside its pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      block_q <= '0;
      cfg_write <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else if (start) begin
      write_q <= write_seen;
      block_q <= addr_seen[11:8];
      for (int link = 0; link < 4; link++) begin
        cfg_write[link] <= write_seen;
        cfg_addr[link] <= addr_seen[7:0];
        cfg_wdata[link] <= wdata_seen;
      end
    end
  end

  // Register the partition answers beside their pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= '0;
      rdata_q <= '0;
    end else begin
      ack_q <= cfg_ack;
      rdata_q <= cfg_rdata;
    end
  end

  // Decode the address
  assign to_top = (addr_seen[11:8] == 4'd0);
  assign to_link = (addr_seen[11:8] >= 4'd1) && (addr_seen[11:8] <= 4'd4);
  assign link_index = 2'(addr_seen[11:8] - 4'd1);
  assign target = 2'(block_q - 4'd1);
  assign top_write = start & write_seen & to_top;
  assign top_access = start & to_top;

  // Select the top register
  always_comb begin
    case (addr_seen[7:0])
      ADDR_ID:      top_rdata = ID_VALUE;
      ADDR_CTRL:    top_rdata = {31'd0, gating_enable};
      ADDR_IDLE:    top_rdata = {24'd0, idle_cycles};
      ADDR_GATES:   top_rdata = {27'd0, gate_open};
      ADDR_RECORDS: top_rdata = records;
      ADDR_COPIES:  top_rdata = {16'd0, copies};
      default:      top_rdata = '0;
    endcase
  end

  // Run the transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      cfg_open <= '0;
      cfg_req <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      cfg_req <= '0;
      case (state)
        ST_IDLE: begin
          if (start && to_link) begin
            cfg_open[link_index] <= 1'b1;
            state <= ST_OPEN;
          end else if (start) begin
            reg_ack <= 1'b1;
            reg_rdata <= (to_top && !write_seen) ? top_rdata : '0;
          end
        end
        // Send the request once the gate has seen a cycle of demand
        ST_OPEN: begin
          cfg_req[target] <= 1'b1;
          state <= ST_WAIT;
        end
        ST_WAIT: begin
          if (ack_q[target]) begin
            reg_ack <= 1'b1;
            reg_rdata <= write_q ? '0 : {16'd0, rdata_q[target]};
            cfg_open <= '0;
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != ST_IDLE);

  // Write the control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gating_enable <= 1'b1;
      idle_cycles <= IDLE_RESET;
    end else if (top_write) begin
      if (addr_seen[7:0] == ADDR_CTRL) begin
        gating_enable <= wdata_seen[0];
      end
      if (addr_seen[7:0] == ADDR_IDLE) begin
        idle_cycles <= wdata_seen[7:0];
      end
    end
  end

  // Count records and copies, saturating, cleared by any access
  // A read clears at its starting edge, which also loads reg_rdata, so it
  // returns the count before that edge. An access and an event in the same
  // cycle leave a count of one, because the event is counted after the clear.
  // A CTRL write with bit 1 set clears both at the same edge.
  assign clear_all = top_write & (addr_seen[7:0] == ADDR_CTRL) & wdata_seen[1];
  assign records_clear = clear_all | (top_access & (addr_seen[7:0] == ADDR_RECORDS));
  assign copies_clear = clear_all | (top_access & (addr_seen[7:0] == ADDR_COPIES));
  assign records_next = increment32(records);
  assign copies_next = increment16(copies);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records <= '0;
      copies <= '0;
    end else begin
      if (records_clear) begin
        records <= 32'(record_sent);
      end else if (record_sent && records != '1) begin
        records <= records_next;
      end
      if (copies_clear) begin
        copies <= 16'(copy_dropped);
      end else if (copy_dropped && copies != '1) begin
        copies <= copies_next;
      end
    end
  end

  // Check the partition handshake
  logic [2:0] check_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_wait <= '0;
    end else if (state != ST_WAIT) begin
      check_wait <= '0;
    end else if (check_wait != 3'd7) begin
      check_wait <= check_wait + 3'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    (check_wait == 3'd6) |-> (state != ST_WAIT || ack_q[target]))
    else $error("partition %0d did not acknowledge a register access", target);

  assert property (@(posedge clk) disable iff (!rst_n)
    reg_ack |=> !reg_ack)
    else $error("reg_ack longer than one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
    (state == ST_IDLE) |-> (ack_q == '0))
    else $error("partition acknowledge without a request");

endmodule
