module rts_bufmgr_model (
  input  logic         clk,
  input  logic         rst_n,
  output logic [15:0]  alloc_valid,
  output logic [191:0] alloc_buf,
  input  logic [15:0]  alloc_ready,
  input  logic [7:0]   bwr_valid,
  input  logic [279:0] bwr_data,
  output logic [7:0]   bwr_ready,
  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [7:0]   reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_valid,
  output logic         reg_rsp_error,
  output logic [31:0]  reg_rsp_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int BANKS = 8;
  localparam int PORTS = 16;
  localparam int BANK_BUFFERS = 512;
  localparam int INIT_CYCLES = 128;

  // free lists
  logic [8:0]  next_buffer [BANKS][BANK_BUFFERS];
  logic [8:0]  head [BANKS];
  logic [8:0]  tail [BANKS];
  logic [9:0]  count [BANKS];
  logic        second_was_last [BANKS];

  // writes caught at the port, carried out a cycle later
  logic        write_pending [BANKS];
  logic [34:0] write_request [BANKS];

  // offer and staged buffer of each port
  logic [8:0]  offer [PORTS];
  logic        staged_valid [PORTS];
  logic [8:0]  staged [PORTS];

  logic [7:0]  init_cycle;
  logic        initialized;

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic        answer_valid;
  logic        answer_error;
  logic [31:0] answer_data;

  assign scan_out = '0;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign alloc_buf[12*p +: 12] = {3'(p % BANKS), offer[p]};
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_ready
    assign bwr_ready[k] = initialized;
  end

  // banks
  always_ff @(posedge clk) begin
    logic        room [2];
    logic        pop;
    int          target;
    logic [8:0]  popped;
    logic [9:0]  left;
    int          port;
    logic        push;
    logic        splice;
    logic [8:0]  first;
    logic [8:0]  second;
    logic [9:0]  chain_count;

    if (!rst_n) begin
      init_cycle <= '0;
      initialized <= 1'b0;
      for (int k = 0; k < BANKS; k++) begin
        head[k] <= '0;
        tail[k] <= 9'(BANK_BUFFERS - 1);
        count[k] <= 10'(BANK_BUFFERS);
        second_was_last[k] <= 1'b1;
        write_pending[k] <= 1'b0;
        for (int b = 0; b < BANK_BUFFERS; b++) begin
          next_buffer[k][b] <= 9'(b + 1);
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        alloc_valid[p] <= 1'b0;
        offer[p] <= '0;
        staged_valid[p] <= 1'b0;
      end
    end else begin
      if (!initialized) begin
        init_cycle <= init_cycle + 8'd1;
        initialized <= init_cycle == 8'(INIT_CYCLES - 1);
      end

      for (int k = 0; k < BANKS; k++) begin
        // pop, taken against the list before this edge
        room[0] = !staged_valid[k];
        room[1] = !staged_valid[k + BANKS];
        pop = initialized && count[k] != 0 && (room[0] || room[1]);
        if (room[0] && room[1]) begin
          target = second_was_last[k] ? 0 : 1;
        end else begin
          target = room[0] ? 0 : 1;
        end
        popped = head[k];
        left = count[k] - 10'(pop);
        if (pop) begin
          head[k] <= next_buffer[k][head[k]];
          second_was_last[k] <= target == 1;
        end

        // write from the previous cycle
        splice = write_pending[k] && write_request[k][0];
        first = write_request[k][9:1];
        second = write_request[k][21:13];
        chain_count = write_request[k][34:25];
        if (write_pending[k] && !write_request[k][0]) begin
          next_buffer[k][first] <= second;
        end
        if (splice && left == 0) begin
          head[k] <= first;
          tail[k] <= second;
          count[k] <= chain_count;
        end else if (splice) begin
          next_buffer[k][tail[k]] <= first;
          tail[k] <= second;
          count[k] <= left + chain_count;
        end else begin
          count[k] <= left;
        end

        write_pending[k] <= bwr_valid[k] && initialized;
        if (bwr_valid[k] && initialized) begin
          write_request[k] <= bwr_data[35*k +: 35];
        end

        // the bank's two ports
        for (int side = 0; side < 2; side++) begin
          port = k + BANKS * side;
          push = pop && target == side;
          if (!alloc_valid[port] || alloc_ready[port]) begin
            if (staged_valid[port]) begin
              alloc_valid[port] <= 1'b1;
              offer[port] <= staged[port];
              staged_valid[port] <= 1'b0;
            end else if (push) begin
              alloc_valid[port] <= 1'b1;
              offer[port] <= popped;
            end else begin
              alloc_valid[port] <= 1'b0;
            end
          end else if (push) begin
            staged_valid[port] <= 1'b1;
            staged[port] <= popped;
          end
        end
      end
    end
  end

  // registers
  always_ff @(posedge clk) begin
    int          bank;
    logic [9:0]  free;
    logic        mapped;

    if (!rst_n) begin
      request_valid <= 1'b0;
      answer_valid <= 1'b0;
      reg_rsp_valid <= 1'b0;
      reg_rsp_error <= 1'b0;
      reg_rsp_rdata <= '0;
    end else begin
      request_valid <= reg_req_valid;
      if (reg_req_valid) begin
        request_write <= reg_req_write;
        request_addr <= reg_req_addr;
      end

      bank = int'(request_addr[2:0]);
      free = count[bank]
           + 10'(alloc_valid[bank]) + 10'(staged_valid[bank])
           + 10'(alloc_valid[bank + BANKS]) + 10'(staged_valid[bank + BANKS]);
      mapped = request_addr == 8'h01 || request_addr[7:3] == 5'h01;
      // the answer is taken a cycle after the request and leaves a cycle later
      answer_valid <= request_valid;
      if (request_valid) begin
        answer_error <= !mapped || !initialized;
        if (!mapped || !initialized || request_write) begin
          answer_data <= '0;
        end else if (request_addr == 8'h01) begin
          answer_data <= 32'd1;
        end else begin
          answer_data <= 32'(free);
        end
      end

      reg_rsp_valid <= answer_valid;
      if (answer_valid) begin
        reg_rsp_error <= answer_error;
        reg_rsp_rdata <= answer_data;
      end
    end
  end

endmodule
