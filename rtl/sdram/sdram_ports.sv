module sdram_ports #(
  parameter int URGENT       = 64,
  parameter int RELEASE      = 32,
  parameter int LOADER_DEPTH = 512
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              initialized,

  // port state towards core_clk
  input  logic              core_up,
  output logic              port_open,
  output logic              fifo_clear,

  // capture FIFO and timestamp FIFO, read side
  input  logic [29:0]       capture_entry,
  input  logic              capture_empty,
  input  logic [9:0]        capture_level,
  output logic              capture_read,
  input  logic [57:0]       stamp_entry,
  input  logic              stamp_empty,
  output logic              stamp_read,

  // host handshake, fields stable while the request is high
  input  logic              host_req,
  input  logic              host_req_write,
  input  logic [23:0]       host_req_addr,
  input  logic [15:0]       host_req_data,
  output logic              host_ack,
  output logic [15:0]       host_ack_data,

  // loader handshake and loader FIFO write side
  input  logic              load_req,
  input  logic [23:0]       load_req_addr,
  input  logic [15:0]       load_req_count,
  output logic              load_ack,
  output logic              loader_write,
  output logic [15:0]       loader_data,
  input  logic [9:0]        loader_level,

  // requesters towards the controller
  output logic [2:0]        request,
  output logic [2:0]        ready,
  output logic              capture_urgent,
  output logic [2:0]        write,
  output logic [2:0][1:0]   bank,
  output logic [2:0][12:0]  row,
  output logic [2:0][8:0]   column,
  output logic [2:0][15:0]  write_data,
  input  logic [2:0]        issue,
  input  logic [15:0]       read_data,
  input  logic [2:0]        read_valid,

  output logic [31:0]       capture_words
);

  localparam int CAPTURE = 0;
  localparam int HOST    = 1;
  localparam int LOADER  = 2;

  // port open after the SDRAM is initialized and the core side is out of reset
  logic       core_up_sync;
  logic [3:0] open_count;
  /* verilator lint_off PROCASSINIT */
  logic [3:0] clear_line = '1;
  /* verilator lint_on PROCASSINIT */
  logic       active;

  sync_level #(.STAGES(2)) u_core_up (.clk(clk), .d(core_up), .q(core_up_sync));

  // The port stays shut for at least 16 cycles so that core_clk always sees
  // it close. Its FIFO pointers clear four cycles after it shuts, once the
  // core side has stopped using them.
  always_ff @(posedge clk) begin
    if (rst || !initialized || !core_up_sync) begin
      open_count <= '0;
      port_open  <= 1'b0;
    end else begin
      if (open_count != 4'd15)
        open_count <= open_count + 1'b1;
      port_open <= (open_count == 4'd15);
    end
    clear_line <= {clear_line[2:0], !port_open};
    active     <= port_open && !clear_line[2];
    if (rst)
      active <= 1'b0;
  end

  assign fifo_clear = clear_line[3];

  // A requester is ready two cycles after its row changes, when the
  // controller's row comparison has caught up with it.
  logic [1:0] settle_capture, settle_host, settle_loader;
  logic [1:0] settle_capture_next, settle_host_next, settle_loader_next;

  // capture word generator
  logic [2:0]  gen_word;
  logic        gen_busy;
  logic [29:0] gen_entry;
  logic        gen_after_record;
  logic [21:0] gen_pair;
  logic        gen_valid, gen_same_row, gen_last;
  logic [23:0] gen_addr;
  logic [15:0] gen_data;
  logic        gen_push;

  logic        head_valid, second_valid;
  logic [23:0] head_addr, second_addr;
  logic [15:0] head_data, second_data;
  logic        head_last, second_last;
  logic        head_restart, second_restart, gen_restart;
  logic        second_same_row;

  always_comb begin
    gen_valid    = gen_busy && (gen_word < 3'd2 || !stamp_empty);
    gen_last     = 1'b0;
    gen_same_row = 1'b1;
    gen_addr     = {1'b0, gen_pair, 1'b0};
    gen_data     = {2'b00, gen_entry[13:0]};
    case (gen_word)
      3'd0: begin
        gen_same_row = !(gen_entry[29] || gen_entry[28]);
      end
      3'd1: begin
        gen_addr = {1'b0, gen_pair, 1'b1};
        gen_data = {2'b01, gen_entry[27:14]};
        gen_last = !gen_entry[29];
      end
      default: begin
        gen_addr     = {2'b10, 6'd0, gen_pair[21:8], 2'(gen_word - 3'd2)};
        gen_same_row = (gen_word != 3'd2);
        gen_last     = (gen_word == 3'd5);
        case (gen_word)
          3'd2:    gen_data = stamp_entry[15:0];
          3'd3:    gen_data = stamp_entry[31:16];
          3'd4:    gen_data = stamp_entry[47:32];
          default: gen_data = {3'b101, 3'b000, stamp_entry[57:53], stamp_entry[52:48]};
        endcase
      end
    endcase
    // a pair after a timestamp record goes back to the ring row
    if (gen_word == 3'd0 && gen_after_record)
      gen_same_row = 1'b0;
    gen_push    = gen_valid && !second_valid;
    gen_restart = (gen_word == 3'd0) && gen_entry[28];
  end

  // the generator takes the next entry once its last word is pushed
  logic gen_take, gen_final;

  assign gen_take     = !capture_empty && (!gen_busy || (gen_final && !second_valid)) &&
                        active;
  assign capture_read = gen_take;
  assign stamp_read   = gen_push && gen_word == 3'd5;

  always_ff @(posedge clk) begin
    if (gen_push) begin
      gen_word  <= gen_word + 1'b1;
      gen_final <= (gen_word == 3'd0 && !gen_entry[29]) || gen_word == 3'd4;
      if (gen_last) begin
        gen_busy         <= 1'b0;
        gen_after_record <= (gen_word == 3'd5);
      end
    end
    if (gen_take) begin
      gen_busy  <= 1'b1;
      gen_final <= 1'b0;
      gen_word  <= '0;
      gen_entry <= capture_entry;
      gen_pair  <= capture_entry[28] ? 22'd0 : gen_pair + 1'b1;
    end

    if (!active) begin
      gen_busy         <= 1'b0;
      gen_word         <= '0;
      gen_after_record <= 1'b0;
    end
  end

  // two-word queue in front of the controller
  logic head_load, head_valid_next;
  (* keep *) logic refill_ready, hold_ready;

  assign head_load    = issue[CAPTURE] || !head_valid;
  assign refill_ready = second_valid ? second_same_row : (gen_push && gen_same_row);
  assign hold_ready   = head_valid ? (settle_capture <= 2'd1) : refill_ready;

  always_comb begin
    head_valid_next     = head_valid;
    settle_capture_next = (settle_capture == 2'd0) ? 2'd0 : settle_capture - 1'b1;
    if (head_load) begin
      head_valid_next = second_valid || gen_push;
      if (second_valid)
        settle_capture_next = second_same_row ? 2'd0 : 2'd2;
      else if (gen_push)
        settle_capture_next = gen_same_row ? 2'd0 : 2'd2;
    end
    if (!active) begin
      head_valid_next     = 1'b0;
      settle_capture_next = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    head_valid     <= head_valid_next;
    settle_capture <= settle_capture_next;
    ready[CAPTURE] <= active && (issue[CAPTURE] ? refill_ready : hold_ready);
    // The address changes only with a new word, so the row lookup stays
    // valid while the head is empty.
    if (head_load && (second_valid || gen_push)) begin
      if (second_valid) begin
        head_addr    <= second_addr;
        head_data    <= second_data;
        head_last    <= second_last;
        head_restart <= second_restart;
      end else begin
        head_addr    <= gen_addr;
        head_data    <= gen_data;
        head_last    <= gen_last;
        head_restart <= gen_restart;
      end
    end

    // the second word fills only while the head stays
    second_valid <= active && head_valid && !issue[CAPTURE] && (second_valid || gen_push);
    if (gen_push && head_valid && !issue[CAPTURE]) begin
      second_addr     <= gen_addr;
      second_data     <= gen_data;
      second_last     <= gen_last;
      second_restart  <= gen_restart;
      second_same_row <= gen_same_row;
    end
  end

  // entries seen in the FIFO and entries completed, for the fence
  logic [9:0] completed, read_count, seen;

  always_ff @(posedge clk) begin
    if (capture_read)
      read_count <= read_count + 1'b1;
    if (issue[CAPTURE] && head_last)
      completed <= completed + 1'b1;
    seen <= read_count + capture_level;
    if (!active) begin
      read_count <= '0;
      completed  <= '0;
      seen       <= '0;
    end
  end

  // Once urgent, capture stays urgent until the FIFO holds fewer than
  // RELEASE words, so that the bus turns from loader reads to capture writes
  // once per long burst instead of once every few words. The level is
  // compared a cycle ahead, off the path from the pointer subtraction.
  logic at_urgent, at_release;

  always_ff @(posedge clk) begin
    at_urgent  <= capture_level >= 10'(URGENT / 2);
    at_release <= capture_level >= 10'(RELEASE / 2);
    if (capture_urgent)
      capture_urgent <= active && at_release;
    else
      capture_urgent <= active && at_urgent;
  end

  always_ff @(posedge clk) begin
    if (issue[CAPTURE] && !head_addr[23])
      capture_words <= head_restart ? 32'd1 : capture_words + 1'b1;
    if (rst)
      capture_words <= '0;
  end

  // host requester
  logic        host_req_sync;
  logic        host_accept, host_waiting, host_reading;
  logic        host_write;
  logic [23:0] host_addr;
  logic [15:0] host_data;
  logic [9:0]  fence;
  logic        fence_met, fence_equal, host_accepted;

  // three stages, one more than the capture pointer, so that every word
  // pushed before the request is counted by the fence
  sync_level #(.STAGES(3)) u_host_req (.clk(clk), .d(host_req), .q(host_req_sync));

  assign host_accept = !host_waiting && !host_reading && !host_ack && host_req_sync && active;

  // The fence holds the number of entries seen at acceptance, and is met
  // once the completed count reaches it. Entries complete one at a time, so
  // the count passes through that number.
  logic host_waiting_next, fence_met_next, host_request;
  (* keep *) logic host_hold_ready;

  assign host_hold_ready = active && host_waiting && !host_accept && settle_host <= 2'd1 &&
                           (fence_met || (fence_equal && !host_accepted));

  (* keep *) logic host_stays, host_reads, host_done_hold, host_done_write;

  assign host_stays      = active && host_waiting;
  assign host_reads      = active && host_waiting && !host_write;
  assign host_done_hold  = active && ((host_ack && host_req_sync) || (host_reading && read_valid[HOST]));
  assign host_done_write = active && host_waiting && host_write;

  always_comb begin
    host_waiting_next = (active && host_accept) || (host_stays && !issue[HOST]);
    fence_met_next    = active && !host_accept && (fence_met || (fence_equal && !host_accepted));
    settle_host_next  = !active ? 2'd2 : host_accept ? 2'd2 :
                        (settle_host != 2'd0) ? settle_host - 1'b1 : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (host_accept) begin
      host_write <= host_req_write;
      host_addr  <= host_req_addr;
      host_data  <= host_req_data;
      fence      <= seen;
    end
    if (host_reading && read_valid[HOST])
      host_ack_data <= read_data;

    host_waiting  <= host_waiting_next;
    host_reading  <= (active && host_reading && !read_valid[HOST]) || (host_reads && issue[HOST]);
    host_ack      <= host_done_hold || (host_done_write && issue[HOST]);
    settle_host   <= settle_host_next;
    fence_met     <= fence_met_next;
    fence_equal   <= (completed == fence);
    host_accepted <= host_accept;
    host_request  <= fence_met_next && ((active && host_accept) || (host_stays && !issue[HOST]));
    ready[HOST]   <= !issue[HOST] && host_hold_ready;
  end

  // loader requester
  logic        load_req_sync;
  logic [23:0] load_addr, load_addr_next;
  logic [15:0] load_remaining;
  logic        load_more;
  logic [9:0]  in_flight;
  logic        credit;
  logic [9:0]  loader_level_q, loader_used;
  logic        load_accept, load_more_next, load_request;
  (* keep *) logic load_issue_ready, load_hold_ready;

  assign load_issue_ready = (load_remaining != 16'd1) && (load_addr[8:0] != 9'h1FF);
  assign load_hold_ready  = load_more && !load_accept && settle_loader <= 2'd1;

  sync_level #(.STAGES(2)) u_load_req (.clk(clk), .d(load_req), .q(load_req_sync));

  assign load_accept = load_req_sync && !load_ack && !load_more && active;

  // The issue arrives late, so every next state below is a choice between
  // two values that are ready before it. The values are kept as nets, as
  // synthesis otherwise folds the issue deeper into the logic.
  (* keep *) logic load_more_hold, load_more_issue;

  assign load_more_hold  = active && (load_accept ? (load_req_count != '0) : load_more);
  assign load_more_issue = active && (load_remaining != 16'd1);
  assign load_more_next  = issue[LOADER] ? load_more_issue : load_more_hold;

  always_comb begin
    settle_loader_next = (settle_loader == 2'd0) ? 2'd0 : settle_loader - 1'b1;
    if (load_accept)
      settle_loader_next = 2'd2;
    if (issue[LOADER])
      settle_loader_next = (load_addr[8:0] == 9'h1FF) ? 2'd2 : 2'd0;
    if (!active)
      settle_loader_next = 2'd2;
  end

  always_ff @(posedge clk) begin
    if (load_accept) begin
      load_ack       <= 1'b1;
      load_addr      <= load_req_addr;
      load_addr_next <= load_req_addr + 1'b1;
      load_remaining <= load_req_count;
    end else if (!load_req_sync) begin
      load_ack <= 1'b0;
    end

    if (issue[LOADER]) begin
      load_addr      <= load_addr_next;
      load_addr_next <= load_addr_next + 1'b1;
      load_remaining <= load_remaining - 1'b1;
    end

    load_more     <= load_more_next;
    settle_loader <= settle_loader_next;
    loader_level_q <= loader_level;
    loader_used    <= loader_level_q + in_flight;
    credit         <= active && loader_used < 10'(LOADER_DEPTH - 16);
    load_request  <= credit && (issue[LOADER] ? load_more_issue : load_more_hold);
    ready[LOADER] <= active && credit && (issue[LOADER] ? load_issue_ready : load_hold_ready);
    in_flight     <= in_flight + 10'(issue[LOADER]) - 10'(read_valid[LOADER]);

    if (!active) begin
      load_ack       <= 1'b0;
      load_remaining <= '0;
      in_flight      <= '0;
    end
  end

  assign loader_write = read_valid[LOADER] && active;
  assign loader_data  = read_data;

  // requester outputs
  always_comb begin
    request[CAPTURE]    = head_valid;
    write[CAPTURE]      = 1'b1;
    bank[CAPTURE]       = head_addr[23:22];
    row[CAPTURE]        = head_addr[21:9];
    column[CAPTURE]     = head_addr[8:0];
    write_data[CAPTURE] = head_data;

    request[HOST]       = host_request;
    write[HOST]         = host_write;
    bank[HOST]          = host_addr[23:22];
    row[HOST]           = host_addr[21:9];
    column[HOST]        = host_addr[8:0];
    write_data[HOST]    = host_data;

    request[LOADER]     = load_request;
    write[LOADER]       = 1'b0;
    bank[LOADER]        = load_addr[23:22];
    row[LOADER]         = load_addr[21:9];
    column[LOADER]      = load_addr[8:0];
    write_data[LOADER]  = '0;
  end

endmodule
