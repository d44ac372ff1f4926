// Tile decoder testbench

`timescale 1ns/1ps

module tile_decoder_tb;

  // Vector files
  localparam string CASE_DIRECTORY = "tests/cases/";
  localparam int INPUT_DEPTH = 1 << 17;
  localparam int OUTPUT_DEPTH = 1 << 17;
  localparam int TILE_DEPTH = OUTPUT_DEPTH / 1024;
  localparam logic [3:0] END_FLAG = 4'h8;

  // Reset cases, from tests/cases/reset.info.txt and tests/cases/reset_zero_tail.info.txt
  localparam int RESET_FIRST_CHUNK_BEAT = 153;
  localparam int RESET_LAST_BEAT = 600;
  localparam int ZERO_FIRST_CHUNK_BEAT = 153;
  localparam int ZERO_LAST_BEAT = 610;

  // Bitstream
  localparam logic [63:0] SYNC_WORD = 64'hD57A_C31E_964B_E02F;
  localparam int PIXEL_BEATS = 1024;
  localparam int LAYER_DELTAS = 12288;
  localparam int LIFTING_CYCLES = 1792;

  // Register map
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h03;
  localparam logic [5:0] ADDR_TILE_COUNT = 6'h04;
  localparam logic [5:0] ADDR_ERR_SYNC = 6'h05;
  localparam logic [5:0] ADDR_LAST_TILE = 6'h0B;
  localparam int REGISTER_COUNT = 12;

  // Register fields
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_IRQ_TILE = 32'h2;
  localparam logic [31:0] CTRL_IRQ_ERROR = 32'h4;
  localparam logic [31:0] STATUS_HUNTING = 32'h1;
  localparam logic [31:0] STATUS_TILE_ACTIVE = 32'h2;
  localparam logic [31:0] STATUS_OUTPUT_ACTIVE = 32'h4;
  localparam logic [31:0] STATUS_INPUT_HOLD = 32'h8;
  localparam logic [31:0] IRQ_TILE_DONE = 32'h1;
  localparam logic [31:0] IRQ_ERROR = 32'h2;

  // Limits of the specification
  localparam int CORE_ANSWER_CYCLES = 12;
  localparam int ID_ANSWER_EDGES = 2;
  localparam int TILE_CYCLES_LIMIT_EIGHT_LANES = 11000;
  localparam int TILE_CYCLES_LIMIT_FOUR_LANES = 16000;

  // Bench limits
  localparam int STALL_CYCLES = 40000;
  localparam int MAX_REPORTED_ERRORS = 30;
  localparam int MAX_REPORTED_PIXELS = 4;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [127:0] bs_tdata = '0;
  logic bs_tvalid = 1'b0;
  logic bs_tlast = 1'b0;
  logic bs_tready;
  logic [127:0] px_tdata;
  logic px_tvalid;
  logic px_tlast;
  logic [1:0] px_tuser;
  logic px_tready = 1'b0;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [5:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic irq;
  logic [11:0] scan_out;

  tile_decoder dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .bs_tdata  (bs_tdata),
    .bs_tvalid (bs_tvalid),
    .bs_tlast  (bs_tlast),
    .bs_tready (bs_tready),
    .px_tdata  (px_tdata),
    .px_tvalid (px_tvalid),
    .px_tlast  (px_tlast),
    .px_tuser  (px_tuser),
    .px_tready (px_tready),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .irq       (irq),
    .scan_en   (1'b0),
    .scan_in   (12'd0),
    .scan_out  (scan_out)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.943;
  real register_period = 10.0;
  int lanes = 8;
  int error_count = 0;
  bit checks_armed = 1'b0;
  logic [31:0] random_state = 32'h2545_F491;
  logic [31:0] first_random_state = 32'h2545_F491;

  // Vectors
  logic [131:0] input_beats [INPUT_DEPTH];
  logic [131:0] output_beats [OUTPUT_DEPTH];
  logic [131:0] after_beats [OUTPUT_DEPTH];
  logic [31:0] expected_registers [8];
  logic [31:0] after_registers [8];
  logic [31:0] sent_tiles [TILE_DEPTH];
  int sent_count = 0;
  int input_count = 0;
  int output_count = 0;
  int after_count = 0;
  int tile_first_beats [$];

  // Clock edges
  bit clocks_enabled = 1'b0;
  longint core_edge = 0;
  longint register_edge = 0;
  realtime core_edge_time = 0;
  realtime register_edge_time = 0;

  // Reset windows, as edge numbers of the domain's clock
  longint core_fall_edge = 0;
  longint core_rise_edge = NEVER;
  longint register_fall_edge = 0;
  longint register_rise_edge = NEVER;
  int core_reset_count = 0;
  int register_reset_count = 0;

  // Bitstream source
  bit source_active = 1'b0;
  bit source_presenting = 1'b0;
  int source_index = 0;
  int source_limit = 0;
  int source_gap_percent = 0;
  int packet_beat = 0;
  bit packet_last_layer = 1'b0;
  bit tile_open = 1'b0;
  longint source_last_edge = 0;
  longint stream_start_edge = 0;
  longint tile_start_edges [$];
  int watched_beat = -1;
  longint watched_beat_edge = -1;
  longint last_activity_edge = 0;

  // Pixel sink
  bit sink_use_after = 1'b0;
  bit sink_switch_pending = 1'b0;
  int sink_index = 0;
  int sink_stall_percent = 0;
  int sink_low_cycles = 0;
  longint sink_last_edge = 0;
  bit pixel_waiting = 1'b0;
  logic [130:0] pixel_held = '0;
  int tiles_received = 0;
  int pixel_mismatches = 0;
  bit measure_tiles = 1'b0;
  longint longest_tile = 0;

  // Interrupt watch
  bit irq_seen = 1'b0;
  longint irq_rise_edge = -1;
  longint irq_fall_edge = -1;
  bit check_tile_done_irq = 1'b0;
  longint tile_done_deadline = NEVER;
  longint tile_done_edge = -1;

  // Edge records for stream comparison
  bit record_edges = 1'b0;
  longint pixel_edges [$];
  longint beat_edges [$];

  // Register port master
  bit csr_busy = 1'b0;
  longint csr_request_core_edge = 0;
  longint csr_answer_core_edge = 0;

  // Errors

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_REPORTED_ERRORS)
      $display("[%0t] ERROR %s: %s", $realtime, test_name, message);
    if (error_count == MAX_REPORTED_ERRORS) begin
      $display("[%0t] %s: too many errors, stopping", $realtime, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("%s: done at %0t, no errors", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Random numbers

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // Clocks

  initial begin : core_clock
    int period_ps;
    realtime high_time;
    realtime low_time;
    wait (clocks_enabled);
    period_ps = int'(core_period * 1000.0 + 0.5);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;
    #0.3;
    forever begin
      core_edge_time = $realtime;
      core_edge++;
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
      #(low_time);
    end
  end

  // Offset the register clock by an odd phase so that its edges drift across the core's
  initial begin : register_clock
    wait (clocks_enabled);
    #3.217;
    forever begin
      register_edge_time = $realtime;
      register_edge++;
      reg_clk = 1'b1;
      #(register_period / 2.0);
      reg_clk = 1'b0;
      #(register_period / 2.0);
    end
  end

  // Reset windows

  function automatic bit core_in_reset(input longint edge_number);
    return edge_number >= core_fall_edge + 3 && edge_number <= core_rise_edge + 3;
  endfunction

  function automatic bit core_reset_near(input longint edge_number);
    return edge_number >= core_fall_edge && edge_number <= core_rise_edge + 4;
  endfunction

  function automatic bit register_in_reset(input longint edge_number);
    return edge_number >= register_fall_edge + 3 && edge_number <= register_rise_edge + 3;
  endfunction

  // Output changes only at clock edges

  always @(bs_tready or px_tvalid or px_tdata or px_tlast or px_tuser or irq)
    if (checks_armed && $realtime != core_edge_time)
      fail($sformatf("a core port output changed between clk edges (last edge at %0t)", core_edge_time));

  always @(csr_ack or csr_rdata)
    if (checks_armed && $realtime != register_edge_time)
      fail($sformatf("a register port output changed between reg_clk edges (last edge at %0t)",
                     register_edge_time));

  // Stream sampling
  //
  // Inputs change and outputs are sampled at the falling edge of clk, so every
  // handshake seen here completes at the next rising edge.

  always @(negedge clk) begin : stream_sampler
    longint next_edge;
    logic [131:0] beat;
    logic [131:0] expected;
    int expected_count;
    string stream_name;
    next_edge = core_edge + 1;

    // Check the ports of a core in reset
    if (checks_armed && core_in_reset(core_edge)) begin
      if (bs_tready !== 1'b0)
        fail($sformatf("bs_tready high %0d edges after the core reset fell", core_edge - core_fall_edge));
      if (px_tvalid !== 1'b0)
        fail($sformatf("px_tvalid high %0d edges after the core reset fell", core_edge - core_fall_edge));
      if (irq !== 1'b0)
        fail($sformatf("irq high %0d edges after the core reset fell", core_edge - core_fall_edge));
    end

    // Watch the interrupt
    if (irq && !irq_seen)
      irq_rise_edge = core_edge;
    if (!irq && irq_seen)
      irq_fall_edge = core_edge;
    irq_seen = irq;
    if (check_tile_done_irq && tile_done_deadline != NEVER) begin
      if (irq && core_edge > tile_done_edge)
        tile_done_deadline = NEVER;
      else if (core_edge > tile_done_deadline) begin
        fail($sformatf("TILE_DONE of the tile ended at edge %0d raised no irq", tile_done_edge));
        tile_done_deadline = NEVER;
      end
    end

    // Present the next bitstream beat
    if (!source_presenting) begin
      if (source_active && source_index < source_limit && source_index < input_count
          && (source_gap_percent == 0 || random_below(100) >= source_gap_percent)) begin
        bs_tvalid = 1'b1;
        bs_tlast = input_beats[source_index][128];
        bs_tdata = input_beats[source_index][127:0];
        source_presenting = 1'b1;
      end else begin
        bs_tvalid = 1'b0;
        bs_tlast = random_below(2) == 1;
        bs_tdata = {SYNC_WORD, random_state, 32'h0};
      end
    end

    // Take a bitstream transfer
    if (bs_tvalid && bs_tready) begin
      if (checks_armed && core_in_reset(core_edge) && next_edge <= core_rise_edge + 4)
        fail($sformatf("bs_ beat %0d transferred at edge %0d of a core reset", source_index,
                       next_edge - core_fall_edge));
      beat = input_beats[source_index];
      if (packet_beat == 0) begin
        packet_last_layer = beat[32];
        if (!tile_open) begin
          tile_open = 1'b1;
          tile_start_edges.push_back(next_edge);
        end
      end
      if (beat[128]) begin
        packet_beat = 0;
        if (packet_last_layer)
          tile_open = 1'b0;
      end else
        packet_beat++;
      if (record_edges)
        beat_edges.push_back(next_edge - stream_start_edge);
      if (source_index == watched_beat)
        watched_beat_edge = next_edge;
      last_activity_edge = next_edge;
      source_index++;
      source_last_edge = next_edge;
      source_presenting = 1'b0;
    end

    // Switch to the expected output after a core reset
    if (sink_switch_pending && core_edge >= core_fall_edge + 3) begin
      sink_switch_pending = 1'b0;
      sink_use_after = 1'b1;
      sink_index = 0;
    end

    // Hold the pixel beat while the sink stalls
    if (checks_armed && pixel_waiting && !core_reset_near(core_edge)) begin
      if (!px_tvalid)
        fail($sformatf("px_tvalid fell before pixel beat %0d was transferred", sink_index));
      else if ({px_tuser, px_tlast, px_tdata} !== pixel_held)
        fail($sformatf("px_ beat %0d changed while px_tready was low", sink_index));
    end

    // Choose px_tready
    if (sink_low_cycles > 0) begin
      px_tready = 1'b0;
      sink_low_cycles--;
    end else if (sink_stall_percent != 0 && random_below(100) < sink_stall_percent) begin
      px_tready = 1'b0;
      sink_low_cycles = random_below(24);
    end else
      px_tready = 1'b1;
    pixel_waiting = px_tvalid && !px_tready;
    pixel_held = {px_tuser, px_tlast, px_tdata};

    // Check a pixel transfer
    if (checks_armed && px_tvalid && px_tready) begin
      if (core_in_reset(core_edge) && next_edge <= core_rise_edge + 4)
        fail($sformatf("px_ beat transferred at edge %0d of a core reset", next_edge - core_fall_edge));
      expected_count = sink_use_after ? after_count : output_count;
      expected = sink_use_after ? after_beats[sink_index] : output_beats[sink_index];
      if (sink_use_after)
        stream_name = "after-reset ";
      else
        stream_name = "";
      if (sink_index >= expected_count) begin
        pixel_mismatches++;
        if (pixel_mismatches <= MAX_REPORTED_PIXELS)
          fail($sformatf("unexpected %spixel beat %0d (tlast %0b, tuser %02b, data %h)",
                         stream_name, sink_index, px_tlast, px_tuser, px_tdata));
      end else if ({px_tuser, px_tlast} !== expected[130:128] || px_tdata !== expected[127:0]) begin
        pixel_mismatches++;
        if (pixel_mismatches <= MAX_REPORTED_PIXELS)
          fail($sformatf("%spixel beat %0d (tile %0d beat %0d): expected tuser %02b tlast %0b data %h, got tuser %02b tlast %0b data %h",
                       stream_name, sink_index, sink_index / PIXEL_BEATS,
                       sink_index % PIXEL_BEATS, expected[130:129], expected[128], expected[127:0],
                       px_tuser, px_tlast, px_tdata));
      end
      sink_index++;
      sink_last_edge = next_edge;
      last_activity_edge = next_edge;
      if (record_edges)
        pixel_edges.push_back(next_edge - stream_start_edge);
      if (px_tlast)
        note_tile_done(next_edge);
    end
  end

  // Tile completion

  function automatic void note_tile_done(input longint last_edge);
    longint cycles;
    tiles_received++;
    tile_done_edge = last_edge;
    if (check_tile_done_irq)
      tile_done_deadline = last_edge + 3;
    if (measure_tiles && tile_start_edges.size() > 0) begin
      cycles = last_edge - tile_start_edges.pop_front();
      if (cycles > longest_tile)
        longest_tile = cycles;
      $display("%s: tile %0d done at edge %0d, %0d cycles from first byte", test_name,
               tiles_received, last_edge, cycles);
    end else
      $display("%s: tile %0d done at edge %0d", test_name, tiles_received, last_edge);
  endfunction

  // Register port checks

  always @(negedge reg_clk) begin : register_monitor
    if (checks_armed) begin
      if (!csr_ack && csr_rdata !== 32'h0)
        fail($sformatf("csr_rdata 0x%08h while csr_ack is low", csr_rdata));
      if (csr_ack && !csr_busy)
        fail("csr_ack without a transfer waiting for it");
      if (csr_ack && register_in_reset(register_edge))
        fail($sformatf("csr_ack high %0d edges after the register reset fell", register_edge - register_fall_edge));
    end
  end

  // Register transfers
  //
  // The request is presented 1 ns after a rising edge of reg_clk and is sampled at
  // the next one. With keep_request set, csr_req stays high into the next transfer.

  task automatic csr_transfer(input bit write, input logic [5:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit acknowledged,
                              input bit keep_request = 1'b0);
    longint sample_edge;
    int core_resets;
    int register_resets;
    bit started_in_reset;
    longint answer_base;
    if (!csr_req) begin
      @(posedge reg_clk);
      #1.0;
    end
    csr_busy = 1'b1;
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = write ? write_data : 32'h0;
    csr_request_core_edge = core_edge;
    sample_edge = register_edge + 1;
    core_resets = core_reset_count;
    register_resets = register_reset_count;
    started_in_reset = !rst_n || core_in_reset(core_edge);
    answer_base = sample_edge;
    read_data = 32'h0;
    acknowledged = 1'b0;

    // Wait for the answer
    forever begin
      @(negedge reg_clk);

      // Drop the request once a register reset holds, as a master reset with the block would
      if (register_reset_count != register_resets && register_in_reset(register_edge)) begin
        csr_req = 1'b0;
        csr_we = 1'b0;
        csr_busy = 1'b0;
        return;
      end

      if (csr_ack) begin
        if (register_edge < sample_edge)
          fail($sformatf("csr_ack came before the request to 0x%02h was sampled", address));
        acknowledged = 1'b1;
        read_data = csr_rdata;
        csr_answer_core_edge = core_edge;
        last_activity_edge = core_edge;
        break;
      end
      if (core_reset_count != core_resets || core_reset_near(core_edge) || !rst_n) begin
        core_resets = core_reset_count;
        answer_base = register_edge + 1;
      end else if (register_reset_count == register_resets) begin
        if (address != ADDR_ID && register_edge - answer_base > CORE_ANSWER_CYCLES) begin
          fail($sformatf("no csr_ack for register 0x%02h within %0d reg_clk cycles", address,
                         CORE_ANSWER_CYCLES));
          break;
        end
        if (address == ADDR_ID && register_edge - sample_edge > ID_ANSWER_EDGES) begin
          fail("no csr_ack for ID at the second edge after the request was sampled");
          break;
        end
      end
    end

    // Check the answer time
    if (acknowledged && register_reset_count == register_resets) begin
      if (address == ADDR_ID && register_edge - sample_edge != ID_ANSWER_EDGES)
        fail($sformatf("ID answered %0d edges after its request was sampled", register_edge - sample_edge));
      if (address != ADDR_ID && address < REGISTER_COUNT && started_in_reset
          && core_edge < core_rise_edge + 4)
        fail($sformatf("register 0x%02h answered before the core left reset", address));
      if (write && read_data !== 32'h0)
        fail($sformatf("csr_rdata 0x%08h with the csr_ack of a write", read_data));
    end

    // End the transfer
    @(posedge reg_clk);
    #1.0;
    if (!keep_request || !acknowledged) begin
      csr_req = 1'b0;
      csr_we = 1'b0;
      csr_busy = 1'b0;
    end
  endtask

  task automatic csr_read(input logic [5:0] address, output logic [31:0] value, input bit keep_request = 1'b0);
    bit acknowledged;
    csr_transfer(1'b0, address, 32'h0, value, acknowledged, keep_request);
  endtask

  task automatic csr_write(input logic [5:0] address, input logic [31:0] value, input bit keep_request = 1'b0);
    logic [31:0] ignored;
    bit acknowledged;
    csr_transfer(1'b1, address, value, ignored, acknowledged, keep_request);
  endtask

  function automatic string register_name(input logic [5:0] address);
    case (address)
      6'h00: return "ID";
      6'h01: return "CTRL";
      6'h02: return "STATUS";
      6'h03: return "IRQ_STATUS";
      6'h04: return "TILE_COUNT";
      6'h05: return "ERR_SYNC";
      6'h06: return "ERR_CHECK";
      6'h07: return "ERR_LENGTH";
      6'h08: return "ERR_SEQUENCE";
      6'h09: return "ERR_PACKET";
      6'h0A: return "ERR_DECODE";
      6'h0B: return "LAST_TILE";
      default: return $sformatf("register 0x%02h", address);
    endcase
  endfunction

  task automatic expect_register(input logic [5:0] address, input logic [31:0] expected, input string step,
                                 input bit keep_request = 1'b0);
    logic [31:0] value;
    csr_read(address, value, keep_request);
    if (value !== expected)
      fail($sformatf("%s: %s read 0x%08h, expected 0x%08h", step, register_name(address), value, expected));
  endtask

  // Compare TILE_COUNT to LAST_TILE with the eight expected values
  task automatic expect_counters(input logic [31:0] expected [8], input string step);
    for (int i = 0; i < 8; i++)
      expect_register(ADDR_TILE_COUNT + 6'(i), expected[i], step);
  endtask

  task automatic expect_irq(input bit expected, input string step);
    repeat (4) @(posedge clk);
    if (irq !== expected)
      fail($sformatf("%s: irq is %0b, expected %0b", step, irq, expected));
  endtask

  // Vector loading

  task automatic load_beats(input string file_name, output int count, input bit output_side, input bit after);
    int found;
    found = -1;
    if (!output_side) begin
      for (int i = 0; i <= input_count && i < INPUT_DEPTH; i++)
        input_beats[i] = '0;
      $readmemh(file_name, input_beats);
      for (int i = 0; i < INPUT_DEPTH && found < 0; i++)
        if (input_beats[i][131:128] == END_FLAG)
          found = i;
    end else if (!after) begin
      for (int i = 0; i <= output_count && i < OUTPUT_DEPTH; i++)
        output_beats[i] = '0;
      $readmemh(file_name, output_beats);
      for (int i = 0; i < OUTPUT_DEPTH && found < 0; i++)
        if (output_beats[i][131:128] == END_FLAG)
          found = i;
    end else begin
      for (int i = 0; i <= after_count && i < OUTPUT_DEPTH; i++)
        after_beats[i] = '0;
      $readmemh(file_name, after_beats);
      for (int i = 0; i < OUTPUT_DEPTH && found < 0; i++)
        if (after_beats[i][131:128] == END_FLAG)
          found = i;
    end
    if (found < 0) begin
      fail($sformatf("%s is missing or has no end line", file_name));
      finish_bench();
    end
    count = found;
  endtask

  // Read LAST_TILE after each sent tile, up to the first unwritten entry
  task automatic load_sent_tiles(input string file_name);
    for (int i = 0; i < TILE_DEPTH; i++)
      sent_tiles[i] = '1;
    $readmemh(file_name, sent_tiles);
    sent_count = 0;
    while (sent_count < TILE_DEPTH && sent_tiles[sent_count] !== '1)
      sent_count++;
    if (sent_count * PIXEL_BEATS != output_count) begin
      fail($sformatf("%s lists %0d tiles, the expected output has %0d", file_name, sent_count,
                     output_count / PIXEL_BEATS));
      finish_bench();
    end
  endtask

  task automatic load_registers(input string file_name, output logic [31:0] values [8]);
    logic [31:0] loaded [8];
    for (int i = 0; i < 8; i++)
      loaded[i] = '1;
    $readmemh(file_name, loaded);
    for (int i = 0; i < 8; i++)
      if (loaded[i] === '1) begin
        fail($sformatf("%s is missing or short", file_name));
        finish_bench();
      end
    values = loaded;
  endtask

  // Find the first beat of every tile from the headers' last-layer flags
  function automatic void find_tiles();
    int beat_in_packet;
    bit last_layer;
    bit open;
    beat_in_packet = 0;
    last_layer = 1'b0;
    open = 1'b0;
    tile_first_beats.delete();
    for (int i = 0; i < input_count; i++) begin
      if (beat_in_packet == 0) begin
        last_layer = input_beats[i][32];
        if (!open)
          tile_first_beats.push_back(i);
        open = 1'b1;
      end
      if (input_beats[i][128]) begin
        beat_in_packet = 0;
        if (last_layer)
          open = 1'b0;
      end else
        beat_in_packet++;
    end
  endfunction

  task automatic load_case(input string name, input bit with_after = 1'b0);
    string base;
    base = {CASE_DIRECTORY, name};
    load_beats({base, ".in.hex"}, input_count, 1'b0, 1'b0);
    load_beats({base, ".out.hex"}, output_count, 1'b1, 1'b0);
    load_registers({base, ".regs.hex"}, expected_registers);
    load_sent_tiles({base, ".tiles.hex"});
    if (with_after) begin
      load_beats({base, ".after.hex"}, after_count, 1'b1, 1'b1);
      load_registers({base, ".after_regs.hex"}, after_registers);
    end
    find_tiles();
    $display("%s: case %s, %0d input beats in %0d tiles, %0d pixel beats", test_name, name, input_count,
             tile_first_beats.size(), output_count);
  endtask

  // Make a stream of beats that carry bs_tlast and no sync word
  task automatic load_garbage(input int count);
    for (int i = 0; i < count; i++)
      input_beats[i] = {4'h1, ~SYNC_WORD ^ 64'(i), 32'(i) * 32'h9E37_79B9, 32'hA5A5_0000 | 32'(i)};
    input_beats[count] = {END_FLAG, 128'h0};
    input_count = count;
    output_count = 0;
  endtask

  // Streams

  task automatic start_streams(input int limit = -1);
    wait (!source_presenting || !bs_tvalid);
    @(posedge clk);
    random_state = first_random_state;
    source_index = 0;
    source_limit = limit < 0 ? input_count : limit;
    packet_beat = 0;
    tile_open = 1'b0;
    tile_start_edges.delete();
    sink_index = 0;
    sink_use_after = 1'b0;
    sink_switch_pending = 1'b0;
    tiles_received = 0;
    pixel_mismatches = 0;
    stream_start_edge = core_edge;
    source_last_edge = core_edge;
    sink_last_edge = core_edge;
    source_active = 1'b1;
  endtask

  // Wait until every beat went in and every expected pixel came out
  task automatic wait_streams(input string step, input int stall_cycles = STALL_CYCLES);
    int expected_count;
    forever begin
      @(posedge clk);
      expected_count = sink_use_after ? after_count : output_count;
      if (source_index >= input_count && sink_index >= expected_count && !sink_switch_pending)
        break;
      if (core_edge - source_last_edge > stall_cycles && core_edge - sink_last_edge > stall_cycles) begin
        fail($sformatf("%s: no progress for %0d cycles, at input beat %0d of %0d and pixel beat %0d of %0d",
                       step, stall_cycles, source_index, input_count, sink_index, expected_count));
        finish_bench();
      end
    end
    source_active = 1'b0;
    $display("%s: %s streams done at edge %0d, %0d cycles", test_name, step, core_edge,
             core_edge - stream_start_edge);
    if (pixel_mismatches > MAX_REPORTED_PIXELS)
      fail($sformatf("%s: %0d pixel beats in all were wrong or unexpected", step, pixel_mismatches));
  endtask

  // Check STATUS and LAST_TILE early in the sending of each tile
  //
  // LAST_TILE must still name the tile sent before, and TILE_ACTIVE must hold
  // also for the last tile, when no later tile is in the decoder.
  task automatic check_tiles_in_flight(input string name);
    logic [31:0] status;
    logic [31:0] last_tile;
    logic [31:0] expected;
    int tile_beat;
    int checked;
    checked = 0;
    for (int tile = 0; tile < sent_count; tile++) begin
      tile_beat = tile * PIXEL_BEATS + 8;
      wait (sink_index >= tile_beat || !source_active);
      if (sink_index < tile_beat)
        break;

      // Read both while the tile is sent
      csr_read(ADDR_STATUS, status);
      csr_read(ADDR_LAST_TILE, last_tile);
      if (sink_index >= (tile + 1) * PIXEL_BEATS) begin
        fail($sformatf("%s: tile %0d was sent before its STATUS and LAST_TILE reads ended", name, tile + 1));
        continue;
      end

      // Compare with the model
      if ((status & (STATUS_TILE_ACTIVE | STATUS_OUTPUT_ACTIVE)) !== (STATUS_TILE_ACTIVE | STATUS_OUTPUT_ACTIVE))
        fail($sformatf("%s: STATUS read 0x%08h while tile %0d was sent, expected TILE_ACTIVE and OUTPUT_ACTIVE",
                       name, status, tile + 1));
      expected = tile == 0 ? 32'h0 : sent_tiles[tile - 1];
      if (last_tile !== expected)
        fail($sformatf("%s: LAST_TILE read 0x%08h while tile %0d was sent, expected 0x%08h", name, last_tile,
                       tile + 1, expected));
      checked++;
    end
    if (checked != sent_count)
      fail($sformatf("%s: STATUS and LAST_TILE checked in %0d of %0d tiles", name, checked, sent_count));
    else
      $display("%s: %s STATUS and LAST_TILE checked while each of %0d tiles was sent", test_name, name, checked);
  endtask

  // Find the first beat of a packet
  function automatic int packet_first_beat(input int packet);
    int found;
    found = 0;
    for (int i = 0; i < input_count && packet > 0; i++)
      if (input_beats[i][128]) begin
        packet--;
        found = i + 1;
      end
    return found;
  endfunction

  // Run a case to its end and compare the counters
  //
  // With gap_packet set, the source stops before that packet for longer than a
  // layer pass, so that the sequencer has to wait for the next header.
  task automatic run_case(input string name, input int gap_packet = -1);
    int gap_beat;
    load_case(name);
    gap_beat = gap_packet < 0 ? input_count : packet_first_beat(gap_packet);
    start_streams(gap_beat);
    fork
      wait_streams(name);
      check_tiles_in_flight(name);
      if (gap_beat < input_count) begin
        wait (source_index == gap_beat);
        repeat (LAYER_DELTAS / lanes + 1000) @(posedge clk);
        $display("%s: %s source resumes at packet %0d, beat %0d", test_name, name, gap_packet, gap_beat);
        source_limit = input_count;
      end
    join
    repeat (200) @(posedge clk);
    expect_counters(expected_registers, name);
  endtask

  // Resets

  // Pulse rst_n between clock edges
  task automatic pulse_core_reset(input real fall_fraction, input int low_edges, input real rise_fraction,
                                  input bit expect_after = 1'b0);
    @(posedge clk);
    #(fall_fraction * core_period);
    core_fall_edge = core_edge;
    core_rise_edge = NEVER;
    core_reset_count++;
    sink_switch_pending = expect_after;
    rst_n = 1'b0;
    $display("%s: core reset falls after edge %0d, at input beat %0d and pixel beat %0d, px_tvalid %0b", test_name,
             core_fall_edge, source_index, sink_index, px_tvalid);
    if (low_edges == 0)
      #((rise_fraction - fall_fraction) * core_period);
    else begin
      repeat (low_edges) @(posedge clk);
      #(rise_fraction * core_period);
    end
    core_rise_edge = core_edge;
    rst_n = 1'b1;
    $display("%s: core reset rises after edge %0d", test_name, core_rise_edge);
    wait (core_edge >= core_rise_edge + 4);
  endtask

  task automatic pulse_register_reset(input real fall_fraction, input int low_edges, input real rise_fraction);
    @(posedge reg_clk);
    #(fall_fraction * register_period);
    register_fall_edge = register_edge;
    register_rise_edge = NEVER;
    register_reset_count++;
    reg_rst_n = 1'b0;
    $display("%s: register reset falls after edge %0d, at input beat %0d and pixel beat %0d, csr_req %0b", test_name,
             register_fall_edge, source_index, sink_index, csr_req);
    if (low_edges == 0)
      #((rise_fraction - fall_fraction) * register_period);
    else begin
      repeat (low_edges) @(posedge reg_clk);
      #(rise_fraction * register_period);
    end
    register_rise_edge = register_edge;
    reg_rst_n = 1'b1;
    $display("%s: register reset rises after edge %0d", test_name, register_rise_edge);
  endtask

  task automatic power_on_reset();
    clocks_enabled = 1'b1;
    core_fall_edge = 0;
    register_fall_edge = 0;
    repeat (4) @(posedge reg_clk);
    #(0.37 * register_period);
    register_rise_edge = register_edge;
    reg_rst_n = 1'b1;
    @(posedge clk);
    #(0.41 * core_period);
    core_rise_edge = core_edge;
    rst_n = 1'b1;
    wait (core_edge >= core_rise_edge + 5 && register_edge >= register_rise_edge + 5);
    last_activity_edge = core_edge;
    checks_armed = 1'b1;
  endtask

  // Reset the core between cases with the streams idle
  task automatic quiet_core_reset();
    source_active = 1'b0;
    repeat (4) @(posedge clk);
    pulse_core_reset(0.44, 3, 0.58);
    repeat (4) @(posedge clk);
  endtask

  // Identity

  task automatic read_identity();
    logic [31:0] id;
    csr_read(ADDR_ID, id);
    if (id[31:8] !== 24'h544401 || !(id[7:0] == 8'd8 || id[7:0] == 8'd4)) begin
      fail($sformatf("ID read 0x%08h, expected 0x544401 with 4 or 8 lanes", id));
      finish_bench();
    end
    lanes = int'(id[7:0]);
    $display("%s: ID 0x%08h, %0d lanes, clk period %0.3f ns, seed %0d", test_name, id, lanes, core_period, seed);
  endtask

  // Tests

  // Sustained three-layer tiles, source always valid and sink always ready
  task automatic test_workload();
    int limit;
    int least;
    measure_tiles = 1'b1;
    load_case("workload");
    start_streams();
    wait_streams("workload");
    repeat (200) @(posedge clk);
    expect_counters(expected_registers, "workload");

    // Hold the longest tile to the specification's limit
    limit = lanes == 4 ? TILE_CYCLES_LIMIT_FOUR_LANES : TILE_CYCLES_LIMIT_EIGHT_LANES;
    least = 3 * LAYER_DELTAS / lanes + LIFTING_CYCLES + PIXEL_BEATS;
    $display("FIGURE tile_cycles %0d", longest_tile);
    if (tiles_received < 2)
      fail($sformatf("workload sent %0d tiles, expected several", tiles_received));
    if (longest_tile > limit)
      fail($sformatf("longest tile took %0d cycles, limit %0d at %0d lanes", longest_tile, limit, lanes));
    if (longest_tile < least)
      fail($sformatf("longest tile took %0d cycles, below the %0d that %0d lanes need", longest_tile, least,
                     lanes));
  endtask

  // Random source gaps and sink stalls
  task automatic test_backpressure();
    source_gap_percent = 20 + random_below(50);
    sink_stall_percent = 5 + random_below(25);
    $display("%s: source gaps %0d%%, sink stalls %0d%%", test_name, source_gap_percent, sink_stall_percent);
    run_case("backpressure");
  endtask

  // Every error case, each after a core reset, with both interrupt enables set
  task automatic test_errors();
    string names [$];
    bit done_expected;
    bit error_expected;
    names = '{"error_sync", "error_check", "error_length", "error_sequence", "error_packet_early",
              "error_packet_late", "error_header_cut", "error_decode",
              "error_decode_lanes"};
    foreach (names[i]) begin
      quiet_core_reset();
      csr_write(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_TILE | CTRL_IRQ_ERROR);

      // Hold back a header that ends the tile, and a good later layer
      if (names[i] == "error_check")
        run_case(names[i], 1);
      else if (names[i] == "error_decode_lanes")
        run_case(names[i], 3);
      else
        run_case(names[i]);

      // Check the interrupt status of the case
      done_expected = expected_registers[0] != 0;
      error_expected = 1'b0;
      for (int j = 1; j <= 6; j++)
        if (expected_registers[j] != 0)
          error_expected = 1'b1;
      expect_register(ADDR_IRQ_STATUS, {30'h0, error_expected, done_expected}, names[i]);
      expect_irq(done_expected || error_expected, names[i]);

      // Clear the two bits one at a time
      csr_write(ADDR_IRQ_STATUS, 32'h0);
      expect_register(ADDR_IRQ_STATUS, {30'h0, error_expected, done_expected}, {names[i], " after writing 0"});
      csr_write(ADDR_IRQ_STATUS, IRQ_TILE_DONE);
      expect_register(ADDR_IRQ_STATUS, {30'h0, error_expected, 1'b0}, {names[i], " after clearing TILE_DONE"});
      expect_irq(error_expected, {names[i], " after clearing TILE_DONE"});
      csr_write(ADDR_IRQ_STATUS, IRQ_ERROR);
      expect_register(ADDR_IRQ_STATUS, 32'h0, {names[i], " after clearing ERROR"});
      expect_irq(1'b0, {names[i], " after clearing ERROR"});
      repeat (100) @(posedge clk);
      if (irq_seen)
        fail($sformatf("%s: irq rose again without an event", names[i]));
    end
  endtask

  // Reset the core inside the reset packet of a case
  task automatic reset_pass(input string name, input string variant, input int first_chunk, input int last_beat);
    $display("%s: %s, %s reset", test_name, name, variant);
    quiet_core_reset();
    load_case(name, 1'b1);
    csr_write(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_TILE);

    if (variant == "between") begin
      // Stop the source after the packet's last beat, and resume it in the first cycle after the reset
      start_streams(last_beat + 1);
      wait (source_index == last_beat + 1);
      repeat (6) @(posedge clk);
      pulse_core_reset(0.29, 4, 0.63, 1'b1);
      source_limit = input_count;
    end else if (variant == "zero") begin
      // Stop the source before the six zero beats that end the packet, and resume it after the reset
      start_streams(last_beat - 5);
      wait (source_index == last_beat - 5);
      pulse_core_reset(0.37, 5, 0.61, 1'b1);
      source_limit = input_count;
    end else begin
      start_streams();
      wait ((source_index >= first_chunk + 2 && px_tvalid) || source_index >= last_beat - 4);
      if (!px_tvalid)
        $display("%s: note: the pixel stream was idle when the core reset fell", test_name);
      if (variant == "short") begin
        // Access the core registers in the first cycle after the reset
        pulse_core_reset(0.21, 0, 0.74, 1'b1);
        expect_register(ADDR_CTRL, CTRL_ENABLE, "first access after a short core reset");
        expect_register(ADDR_IRQ_STATUS, 32'h0, "second access after a short core reset");
      end else begin
        // Read ID at once and a core register that waits out the reset
        fork
          pulse_core_reset(0.37, 120, 0.61, 1'b1);
          begin
            wait (core_edge >= core_fall_edge + 3);
            expect_register(ADDR_ID, {24'h544401, 8'(lanes)}, "ID read during a core reset");
            expect_register(ADDR_CTRL, CTRL_ENABLE, "CTRL read during a core reset");
          end
        join
      end
    end
    if (source_index < first_chunk || source_index > last_beat + 1)
      fail($sformatf("the source resumed at beat %0d, outside packet beats %0d to %0d", source_index,
                     first_chunk, last_beat));

    wait_streams({name, " after the reset"});
    repeat (200) @(posedge clk);
    expect_counters(after_registers, {name, " after the reset"});
  endtask

  task automatic test_core_reset();
    reset_pass("reset", "long", RESET_FIRST_CHUNK_BEAT, RESET_LAST_BEAT);
    reset_pass("reset", "short", RESET_FIRST_CHUNK_BEAT, RESET_LAST_BEAT);
    reset_pass("reset", "between", RESET_FIRST_CHUNK_BEAT, RESET_LAST_BEAT);
    reset_pass("reset_zero_tail", "zero", ZERO_FIRST_CHUNK_BEAT, ZERO_LAST_BEAT);
  endtask

  // Register reset in mid-traffic, compared edge for edge with an undisturbed run
  task automatic test_register_reset();
    longint reference_pixels [$];
    longint reference_beats [$];
    longint reference_irq;
    logic [31:0] ignored;
    bit acknowledged;

    // Record an undisturbed run
    load_case("workload");
    quiet_core_reset();
    csr_write(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_TILE);
    pixel_edges.delete();
    beat_edges.delete();
    record_edges = 1'b1;
    start_streams();
    wait (irq_seen);
    reference_irq = irq_rise_edge - stream_start_edge;
    wait_streams("reference run");
    record_edges = 1'b0;
    reference_pixels = pixel_edges;
    reference_beats = beat_edges;

    // Repeat it with two register resets
    quiet_core_reset();
    csr_write(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_TILE);
    pixel_edges.delete();
    beat_edges.delete();
    record_edges = 1'b1;
    start_streams();

    // Reset the register domain during a CTRL write while both streams move
    wait (px_tvalid && source_index > tile_first_beats[1] + 20);
    fork
      csr_transfer(1'b1, ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_TILE, ignored, acknowledged);
      begin
        repeat (2) @(posedge reg_clk);
        pulse_register_reset(0.33, 3, 0.71);
      end
    join
    if (acknowledged)
      $display("%s: the CTRL write was acknowledged before the register reset took hold", test_name);

    // Access in the first cycle after the reset
    wait (register_edge >= register_rise_edge + 3);
    expect_register(ADDR_ID, {24'h544401, 8'(lanes)}, "first access after a register reset");
    expect_register(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_TILE, "CTRL after a register reset");

    // Reset it again with irq high and a pulse shorter than a reg_clk cycle, during a counter read
    wait (irq_seen && px_tvalid && source_index > tile_first_beats[2] + 20);
    fork
      csr_transfer(1'b0, ADDR_TILE_COUNT, 32'h0, ignored, acknowledged);
      begin
        @(posedge reg_clk);
        pulse_register_reset(0.18, 0, 0.83);
      end
    join
    wait (register_edge >= register_rise_edge + 3);
    expect_register(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_TILE, "first access after a short register reset");
    if (!irq_seen)
      fail("irq fell during a register reset");

    wait_streams("run with register resets");
    record_edges = 1'b0;
    if (irq_rise_edge - stream_start_edge != reference_irq || irq_fall_edge > irq_rise_edge)
      fail($sformatf("irq rose %0d edges after the start and fell at edge %0d, in the reference run it rose after %0d",
                     irq_rise_edge - stream_start_edge, irq_fall_edge, reference_irq));

    // Compare the two runs
    if (pixel_edges.size() != reference_pixels.size() || beat_edges.size() != reference_beats.size())
      fail($sformatf("%0d pixel and %0d input transfers, %0d and %0d in the reference run",
                     pixel_edges.size(), beat_edges.size(), reference_pixels.size(), reference_beats.size()));
    else begin
      foreach (reference_pixels[i])
        if (pixel_edges[i] != reference_pixels[i]) begin
          fail($sformatf("pixel beat %0d moved from edge %0d to %0d by the register resets", i,
                         reference_pixels[i], pixel_edges[i]));
          break;
        end
      foreach (reference_beats[i])
        if (beat_edges[i] != reference_beats[i]) begin
          fail($sformatf("input beat %0d moved from edge %0d to %0d by the register resets", i,
                         reference_beats[i], beat_edges[i]));
          break;
        end
    end
    repeat (200) @(posedge clk);
    expect_counters(expected_registers, "run with register resets");
  endtask

  // Reset values, read-only and unused addresses, and back-to-back transfers
  task automatic check_register_map();
    logic [31:0] value;
    expect_register(ADDR_ID, {24'h544401, 8'(lanes)}, "reset value", 1'b1);
    expect_register(ADDR_CTRL, CTRL_ENABLE, "reset value", 1'b1);
    expect_register(ADDR_STATUS, STATUS_HUNTING, "reset value", 1'b1);
    for (int address = 3; address < 64; address++)
      expect_register(6'(address), 32'h0, "reset value", address != 63);

    // Write every register with ones
    for (int address = 0; address < 64; address++)
      if (address != ADDR_CTRL)
        csr_write(6'(address), 32'hFFFF_FFFF, address != 63);
    expect_register(ADDR_ID, {24'h544401, 8'(lanes)}, "after writing ones");
    expect_register(ADDR_CTRL, CTRL_ENABLE, "after writing ones");
    expect_register(ADDR_STATUS, STATUS_HUNTING, "after writing ones");
    for (int address = 3; address < 64; address++)
      expect_register(6'(address), 32'h0, "after writing ones");

    // Write CTRL
    csr_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h7, "CTRL after writing ones");
    csr_write(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after writing zero");
    csr_write(ADDR_CTRL, 32'h5, 1'b1);
    csr_read(ADDR_CTRL, value, 1'b1);
    csr_write(ADDR_CTRL, 32'h2, 1'b1);
    expect_register(ADDR_CTRL, 32'h2, "CTRL, back to back");
    if (value !== 32'h5)
      fail($sformatf("CTRL read 0x%08h after a back-to-back write of 0x5", value));
    csr_write(ADDR_CTRL, CTRL_ENABLE);
  endtask

  // Clear ENABLE in a layered tile, then set it again
  task automatic check_enable();
    int tile;
    longint taken_edge;
    tile = -1;
    for (int i = 0; i + 1 < tile_first_beats.size() && tile < 0; i++)
      if (!input_beats[tile_first_beats[i]][32])
        tile = i;
    if (tile < 0) begin
      fail("the case has no layered tile followed by another tile");
      return;
    end
    csr_write(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_TILE);
    start_streams();

    // Check STATUS while the tile ahead decodes and while it is sent
    if (tile > 0) begin
      wait (source_index == tile_first_beats[tile]);
      repeat (20) @(posedge clk);
      expect_register(ADDR_STATUS, STATUS_TILE_ACTIVE | STATUS_INPUT_HOLD, "tile decoding, next tile held");
      wait (px_tvalid);
      repeat (50) @(posedge clk);
      expect_register(ADDR_STATUS, STATUS_TILE_ACTIVE | STATUS_OUTPUT_ACTIVE, "tile sent");
    end

    wait (source_index >= tile_first_beats[tile] + 2);
    csr_write(ADDR_CTRL, CTRL_IRQ_TILE);
    $display("%s: ENABLE cleared at edge %0d, in tile %0d", test_name, core_edge, tile + 1);

    // Wait for the layered tile to end and check the next one waits
    wait (tiles_received >= tile + 1);
    repeat (400) @(posedge clk);
    if (source_index != tile_first_beats[tile + 1])
      fail($sformatf("with ENABLE clear the input took beats up to %0d, the next tile starts at beat %0d",
                     source_index, tile_first_beats[tile + 1]));
    expect_register(ADDR_STATUS, STATUS_INPUT_HOLD, "next tile waiting for ENABLE");
    expect_register(ADDR_TILE_COUNT, 32'(tile + 1), "next tile waiting for ENABLE");
    expect_irq(1'b1, "TILE_DONE with IRQ_TILE_EN");

    // Set ENABLE and check the waiting beat goes in at once
    watched_beat = tile_first_beats[tile + 1];
    watched_beat_edge = -1;
    csr_write(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_TILE);
    taken_edge = watched_beat_edge;
    if (taken_edge <= csr_request_core_edge || taken_edge > csr_answer_core_edge)
      fail($sformatf("after ENABLE was set the waiting beat went in at edge %0d, the write ran from edge %0d to %0d",
                     taken_edge, csr_request_core_edge, csr_answer_core_edge));
  endtask

  // Clear TILE_DONE over and over while tiles end, and check that each end raises irq
  task automatic check_tile_done_clears(input string name);
    bit streams_done;
    check_tile_done_irq = 1'b1;
    streams_done = 1'b0;
    fork
      begin
        wait_streams(name);
        streams_done = 1'b1;
      end
      while (!streams_done)
        csr_write(ADDR_IRQ_STATUS, IRQ_TILE_DONE);
    join
    repeat (10) @(posedge clk);
    check_tile_done_irq = 1'b0;
    csr_write(ADDR_IRQ_STATUS, IRQ_TILE_DONE);
    expect_irq(1'b0, "after the last TILE_DONE clear");
    repeat (200) @(posedge clk);
    expect_counters(expected_registers, name);
  endtask

  // Single sync errors against ERROR clears
  //
  // The irq output shows the edge at which each write clears ERROR, so the event
  // can be placed on that edge, before it and after it.
  task automatic check_error_clears();
    longint latency;
    longint accepted;
    longint clear_offset;
    longint request_edge;
    longint predicted_rise;
    int same_edge;
    int earlier;
    int later;
    bit acknowledged;
    logic [31:0] ignored;

    load_garbage(200);
    start_streams(1);
    wait (source_index == 1);
    repeat (20) @(posedge clk);
    csr_write(ADDR_ERR_SYNC, 32'h0);
    csr_write(ADDR_CTRL, CTRL_ENABLE | CTRL_IRQ_ERROR);
    csr_write(ADDR_IRQ_STATUS, IRQ_TILE_DONE | IRQ_ERROR);
    expect_irq(1'b0, "before the first sync error");

    // Measure the edges from a beat to irq
    source_limit = 2;
    wait (source_index == 2);
    repeat (30) @(posedge clk);
    if (!irq_seen || irq_rise_edge <= source_last_edge) begin
      fail("a sync error raised no irq");
      return;
    end
    latency = irq_rise_edge - source_last_edge;
    expect_register(ADDR_ERR_SYNC, 32'h1, "after one sync error");
    expect_register(ADDR_IRQ_STATUS, IRQ_ERROR, "after one sync error");

    // Measure the edges from a request to its clear
    csr_write(ADDR_IRQ_STATUS, IRQ_ERROR);
    request_edge = csr_request_core_edge;
    repeat (10) @(posedge clk);
    if (irq_seen || irq_fall_edge <= request_edge) begin
      fail("a write of ERROR to IRQ_STATUS did not clear it");
      return;
    end
    clear_offset = irq_fall_edge - 1 - request_edge;
    $display("%s: irq follows a sync error by %0d edges, a clear acts %0d edges after its request", test_name,
             latency, clear_offset);

    // Place one sync error around each clear
    same_edge = 0;
    earlier = 0;
    later = 0;
    for (int trial = 0; trial < 36 && (same_edge < 3 || earlier < 2 || later < 2); trial++) begin
      if (!irq_seen) begin
        source_limit++;
        wait (source_index == source_limit);
        repeat (latency + 4) @(posedge clk);
      end
      fork
        csr_transfer(1'b1, ADDR_IRQ_STATUS, IRQ_ERROR, ignored, acknowledged);
        begin
          wait (csr_req);
          request_edge = core_edge;
          wait (core_edge >= request_edge + clear_offset - latency + (trial % 3) - 1);
          source_limit++;
        end
      join
      wait (source_index == source_limit);
      repeat (latency + 4) @(posedge clk);
      accepted = source_last_edge;
      predicted_rise = accepted + latency;
      if (irq_fall_edge <= request_edge) begin
        same_edge++;
      end else if (irq_seen) begin
        later++;
        if (irq_rise_edge != predicted_rise)
          fail($sformatf("sync error after a clear raised irq at edge %0d, expected %0d", irq_rise_edge,
                         predicted_rise));
      end else begin
        earlier++;
        if (predicted_rise >= irq_fall_edge)
          fail($sformatf("a sync error at edge %0d was lost to an ERROR clear that acted at edge %0d",
                         predicted_rise - 1, irq_fall_edge - 1));
      end
    end
    $display("%s: sync errors on the clear edge %0d, before it %0d, after it %0d", test_name, same_edge, earlier,
             later);
    if (same_edge == 0)
      fail("no sync error landed on the edge of an ERROR clear");
  endtask

  // Read and clear ERR_SYNC while a sync error comes in every cycle
  task automatic check_counting_counter();
    logic [31:0] value;
    logic [31:0] previous;
    int before_request;
    int after_request;
    int at_answer;
    bit acknowledged;
    logic [31:0] ignored;

    // Count an exact number of errors
    load_garbage(3000);
    start_streams(1);
    wait (source_index == 1);
    repeat (20) @(posedge clk);
    csr_write(ADDR_ERR_SYNC, 32'h0);
    source_limit = 38;
    wait (source_index == 38);
    repeat (30) @(posedge clk);
    expect_register(ADDR_ERR_SYNC, 32'd37, "after 37 sync errors");

    // Read while counting
    csr_write(ADDR_ERR_SYNC, 32'h0);
    before_request = source_index;
    source_limit = input_count;
    previous = 0;
    repeat (4) begin
      fork
        csr_transfer(1'b0, ADDR_ERR_SYNC, 32'h0, value, acknowledged);
        begin
          wait (csr_req);
          before_request = source_index;
        end
      join
      at_answer = source_index;
      if (value < previous || value + 8 < 32'(before_request - 38) || value > 32'(at_answer - 38))
        fail($sformatf("ERR_SYNC read 0x%08h while counting, between %0d and %0d errors had come in", value,
                       before_request - 38, at_answer - 38));
      previous = value;
    end

    // Clear while counting
    fork
      csr_transfer(1'b1, ADDR_ERR_SYNC, 32'h0, ignored, acknowledged);
      begin
        wait (csr_req);
        after_request = source_index;
      end
    join
    at_answer = source_index;
    wait (source_index == input_count);
    repeat (30) @(posedge clk);
    csr_read(ADDR_ERR_SYNC, value);
    if (value + 8 < 32'(input_count - at_answer) || value > 32'(input_count - after_request))
      fail($sformatf("ERR_SYNC read %0d after a clear while counting, expected %0d to %0d", value,
                     input_count - at_answer, input_count - after_request));
    source_active = 1'b0;
  endtask

  // Saturate ERR_SYNC, then check that one more error still sets ERROR
  task automatic check_saturation();
    logic [31:0] value;
    load_garbage(65541);
    start_streams(1);
    wait (source_index == 1);
    repeat (20) @(posedge clk);
    csr_write(ADDR_ERR_SYNC, 32'h0);
    source_limit = 65540;
    wait (source_index == 65540);
    repeat (30) @(posedge clk);
    expect_register(ADDR_ERR_SYNC, 32'hFFFF, "after 65539 sync errors");
    csr_write(ADDR_IRQ_STATUS, IRQ_TILE_DONE | IRQ_ERROR);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "saturated ERR_SYNC, ERROR cleared");
    source_limit = 65541;
    wait (source_index == 65541);
    repeat (30) @(posedge clk);
    expect_register(ADDR_ERR_SYNC, 32'hFFFF, "saturated ERR_SYNC after one more error");
    expect_register(ADDR_IRQ_STATUS, IRQ_ERROR, "one more error on a saturated counter");
    source_active = 1'b0;
  endtask

  // Check HUNTING after a sync error on a beat without bs_tlast
  task automatic check_hunting();
    load_garbage(3);
    input_beats[1][128] = 1'b0;
    start_streams(1);
    wait (source_index == 1);
    repeat (20) @(posedge clk);
    csr_write(ADDR_ERR_SYNC, 32'h0);
    expect_register(ADDR_STATUS, 32'h0, "idle between packets");
    source_limit = 2;
    wait (source_index == 2);
    repeat (20) @(posedge clk);
    expect_register(ADDR_STATUS, STATUS_HUNTING, "after a sync error inside a packet");
    expect_register(ADDR_ERR_SYNC, 32'h1, "after a sync error inside a packet");
    source_limit = 3;
    wait (source_index == 3);
    repeat (20) @(posedge clk);
    expect_register(ADDR_STATUS, 32'h0, "after the packet's last beat");
    expect_register(ADDR_ERR_SYNC, 32'h1, "after hunting to the packet's last beat");
    source_active = 1'b0;
  endtask

  task automatic test_registers();
    check_register_map();
    load_case("mixed");
    check_enable();
    check_tile_done_clears("mixed");
    quiet_core_reset();
    run_case("registers");
    check_error_clears();
    check_counting_counter();
    check_saturation();
    check_hunting();
  endtask

  // Watchdogs

  initial begin : watchdog
    #1ms;
    fail("watchdog: the run did not end within 1 ms");
    finish_bench();
  end

  initial begin : progress_watchdog
    wait (checks_armed);
    forever begin
      repeat (1000) @(posedge clk);
      if (core_edge - last_activity_edge > STALL_CYCLES) begin
        fail($sformatf("watchdog: no transfer on any port for %0d cycles", STALL_CYCLES));
        finish_bench();
      end
    end
  end

  // Main

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    first_random_state = random_state;
    $display("%s: start", test_name);
    power_on_reset();
    read_identity();
    case (test_name)
      "workload": test_workload();
      "mixed": run_case("mixed");
      "extremes": begin
        run_case("extremes");
        quiet_core_reset();
        run_case("padded");
      end
      "backpressure": test_backpressure();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "reg_reset": test_register_reset();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
