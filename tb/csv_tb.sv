module csv_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int RESPONSE_LIMIT = 24;   // clk edges from commit to response handshake
  localparam int COMMIT_DELAY = 8;      // clk edges from the taken edge to the commit
  localparam int ACK_SPAN = 2;          // clk edges from the commit to the raised response of a write, register or map read
  localparam int ACK_SPAN_MASK = 4;     // the same for a mask read
  localparam int ACK_SPAN_SWAP = 6;     // the same for a swap, and the overall bound for an unlisted read
  localparam int CORE_READY_EDGES = 2;  // aclk edges after rst_n rises, after which the readies rise
  localparam int REPORT_LIMIT = 40;
  localparam int VSTUB_W = 133;
  localparam int INPUT_W = 1 + 4 + 8 + 24 + 12 + 4 * 192;

  // CLOCKS, RESETS, TEST
  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         aresetn = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [12:0]  scan_in = '0;
  logic [12:0]  scan_out;

  // HITS AND STUBS
  logic [191:0] hit_s0 = '0;
  logic [191:0] hit_s1 = '0;
  logic [191:0] hit_s2 = '0;
  logic [191:0] hit_s3 = '0;
  logic         hit_first = 1'b0;
  logic [3:0]   stub_valid = '0;
  logic [7:0]   stub_sector = '0;
  logic [23:0]  stub_key = '0;
  logic [11:0]  stub_bend = '0;

  // VETOED STUBS
  logic         vstub_first;
  logic [3:0]   vstub_valid;
  logic [3:0]   vstub_veto;
  logic [7:0]   vstub_sector;
  logic [23:0]  vstub_key;
  logic [11:0]  vstub_bend;
  logic [11:0]  vstub_layers;
  logic [31:0]  vstub_count;
  logic [35:0]  vstub_size;

  // AXI4-LITE
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  csv_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hit_s0        (hit_s0),
    .hit_s1        (hit_s1),
    .hit_s2        (hit_s2),
    .hit_s3        (hit_s3),
    .hit_first     (hit_first),
    .stub_valid    (stub_valid),
    .stub_sector   (stub_sector),
    .stub_key      (stub_key),
    .stub_bend     (stub_bend),
    .vstub_first   (vstub_first),
    .vstub_valid   (vstub_valid),
    .vstub_veto    (vstub_veto),
    .vstub_sector  (vstub_sector),
    .vstub_key     (vstub_key),
    .vstub_bend    (vstub_bend),
    .vstub_layers  (vstub_layers),
    .vstub_count   (vstub_count),
    .vstub_size    (vstub_size),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // CASE CONTENTS
  typedef struct packed {
    int          address_edge;
    int          data_edge;
    int          wait_cycles;
    int          deadline;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  allowed;
  } write_t;

  typedef struct packed {
    int          address_edge;
    int          wait_cycles;
    int          deadline;
    logic [11:0] addr;
    logic [31:0] expect_data;
    logic [31:0] other_data;
    logic [31:0] compare;
    logic [1:0]  allowed;
  } read_t;

  logic [INPUT_W-1:0] inputs [int];
  logic [1:0]         levels [int];
  logic [VSTUB_W-1:0] expected [int];
  int                 slot_of [int];
  write_t             writes [$];
  read_t              reads [$];

  string test = "";
  real   period = 12.5;
  int    cycles = 0;
  int    judge_from = 0;
  int    axi_from = 0;
  int    errors = 0;

  // RUN STATE
  int    cycle = 0;
  int    write_next = 0;
  int    read_next = 0;
  bit    aw_done = 1'b0;
  bit    w_done = 1'b0;
  int    aw_edge_seen = 0;
  int    w_edge_seen = 0;
  bit    aw_fire = 1'b0;
  bit    w_fire = 1'b0;
  bit    ar_fire = 1'b0;
  int    b_pending [$];
  int    b_taken [$];
  int    r_pending [$];
  int    r_taken [$];
  int    b_bound [$];                   // clk edge by which bvalid must be high, 0 when not judged
  int    r_bound [$];
  int    b_held = 0;
  int    r_held = 0;
  bit    b_stalled = 1'b0;
  bit    r_stalled = 1'b0;
  logic [1:0]  b_last_resp = '0;
  logic [1:0]  r_last_resp = '0;
  logic [31:0] r_last_data = '0;
  int    rst_high = 0;
  int    core_edges = 1 << 20;          // aclk edges since rst_n rose
  int    slave_edges = 1 << 20;         // aclk edges since aresetn rose
  int    idle_edge = 0;
  int    bounds_judged = 0;
  int    latency_min = 1 << 30;
  int    latency_max = -1;
  int    slot_queue [$];
  int    first_out = -1;
  int    last_out = -1;
  int    outputs_seen = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  // CASE FILE
  task automatic read_case();
    int    fd;
    string line;
    string path;
    int    code;
    int    at;
    int    slot;
    int    rst_level;
    int    ares_level;
    logic [3:0]   valid;
    logic [3:0]   veto;
    logic [7:0]   sector;
    logic [23:0]  key;
    logic [11:0]  bend;
    logic [11:0]  layers;
    logic [31:0]  count;
    logic [35:0]  size;
    logic         first;
    logic [191:0] hits [4];
    write_t write_item;
    read_t  read_item;
    int     allowed;
    int     address_edge;
    int     data_edge;
    int     wait_cycles;
    int     deadline;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] other;
    logic [31:0] compare;
    logic [3:0]  strobe;

    path = {"tests/cases/", test, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish(0);
    end
    while (!$feof(fd)) begin
      line = "";
      code = $fgets(line, fd);
      if (code == 0 || line.len() < 2)
        continue;
      case (line[0])
        "N": code = $sscanf(line, "N %d %d %d", cycles, judge_from, axi_from);
        "L": begin
          code = $sscanf(line, "L %d %d %d", at, rst_level, ares_level);
          levels[at] = {rst_level[0], ares_level[0]};
        end
        "I": begin
          code = $sscanf(line, "I %d %h %h %h %h %h %h %h %h %h", at, first, valid, sector, key, bend,
                         hits[0], hits[1], hits[2], hits[3]);
          if (code != 10)
            fail($sformatf("bad input line %s", line));
          inputs[at] = {first, valid, sector, key, bend, hits[3], hits[2], hits[1], hits[0]};
        end
        "W": begin
          code = $sscanf(line, "W %d %d %d %d %h %h %h %d", address_edge, data_edge, wait_cycles, deadline,
                         addr, data, strobe, allowed);
          if (code != 8)
            fail($sformatf("bad write line %s", line));
          write_item = '{address_edge, data_edge, wait_cycles, deadline, addr, data, strobe, allowed[1:0]};
          writes.push_back(write_item);
        end
        "R": begin
          code = $sscanf(line, "R %d %d %d %h %h %h %h %d", address_edge, wait_cycles, deadline, addr,
                         data, other, compare, allowed);
          if (code != 8)
            fail($sformatf("bad read line %s", line));
          read_item = '{address_edge, wait_cycles, deadline, addr, data, other, compare, allowed[1:0]};
          reads.push_back(read_item);
        end
        "O": begin
          code = $sscanf(line, "O %d %d %h %h %h %h %h %h %h %h", at, slot, valid, veto, sector, key, bend,
                         layers, count, size);
          if (code != 10)
            fail($sformatf("bad output line %s", line));
          expected[at] = {1'b1, valid, veto, sector, key, bend, layers, count, size};
          slot_of[at] = slot;
        end
        default: ;
      endcase
    end
    $fclose(fd);
    if (cycles == 0) begin
      $display("BENCH FAIL empty case %s", path);
      $finish(0);
    end
  endtask

  // STIMULUS, a quarter period after each rising edge of clk
  task automatic drive_inputs();
    logic [INPUT_W-1:0] fields;

    if (levels.exists(cycle))
      {rst_n, aresetn} = levels[cycle];
    fields = '0;
    if (inputs.exists(cycle))
      fields = inputs[cycle];
    {hit_first, stub_valid, stub_sector, stub_key, stub_bend, hit_s3, hit_s2, hit_s1, hit_s0} = fields;
  endtask

  function automatic int write_start(write_t item);
    return item.address_edge < item.data_edge ? item.address_edge : item.data_edge;
  endfunction

  function automatic int write_taken(write_t item);
    return item.address_edge > item.data_edge ? item.address_edge : item.data_edge;
  endfunction

  // RESPONSE BOUNDS
  function automatic bit is_swap(write_t item);
    return item.addr == 12'hC00 && item.data[1] && item.strobe != 4'h0;
  endfunction

  function automatic string write_kind(write_t item);
    return is_swap(item) ? "swap" : "write";
  endfunction

  function automatic int write_span(write_t item);
    return is_swap(item) ? ACK_SPAN_SWAP : ACK_SPAN;
  endfunction

  function automatic string read_kind(read_t item);
    if (item.addr[1:0] != 2'b00)
      return "unlisted read";
    if (item.addr <= 12'h7FC)
      return "map read";
    if (item.addr >= 12'h800 && item.addr <= 12'h8BC)
      return "mask read";
    if (item.addr >= 12'hC00 && item.addr <= 12'hC0C)
      return "register read";
    return "unlisted read";
  endfunction

  function automatic int read_span(read_t item);
    string kind;

    kind = read_kind(item);
    if (kind == "map read" || kind == "register read")
      return ACK_SPAN;
    return kind == "mask read" ? ACK_SPAN_MASK : ACK_SPAN_SWAP;
  endfunction

  task automatic drive_axi();
    int next_edge;
    bit flexible;

    next_edge = cycle + 1;

    // handshakes at the edge just passed
    // The payload is inverted once its handshake is over, so that a slave that copies it late sees another value.
    if (aw_fire) begin
      s_axi_awvalid = 1'b0;
      s_axi_awaddr = ~s_axi_awaddr;
    end
    if (w_fire) begin
      s_axi_wvalid = 1'b0;
      s_axi_wdata = ~s_axi_wdata;
      s_axi_wstrb = ~s_axi_wstrb;
    end
    if (ar_fire) begin
      s_axi_arvalid = 1'b0;
      s_axi_araddr = ~s_axi_araddr;
    end
    aw_fire = 1'b0;
    w_fire = 1'b0;
    ar_fire = 1'b0;

    // aresetn drops what is not taken and loses every response
    if (!aresetn) begin
      if (write_next < writes.size() && write_start(writes[write_next]) - 1 <= cycle) begin
        write_next++;
        aw_done = 1'b0;
        w_done = 1'b0;
      end
      if (read_next < reads.size() && reads[read_next].address_edge - 1 <= cycle) begin
        read_next++;
      end
      b_pending.delete();
      b_taken.delete();
      b_bound.delete();
      r_pending.delete();
      r_taken.delete();
      r_bound.delete();
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      b_held = 0;
      r_held = 0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      return;
    end

    if (next_edge % 2 == 0 && write_next < writes.size()) begin
      flexible = writes[write_next].deadline != 0;
      if (!aw_done && !s_axi_awvalid &&
          (flexible ? writes[write_next].address_edge <= next_edge : writes[write_next].address_edge == next_edge)) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = writes[write_next].addr;
      end
      if (!w_done && !s_axi_wvalid &&
          (flexible ? writes[write_next].data_edge <= next_edge : writes[write_next].data_edge == next_edge)) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = writes[write_next].data;
        s_axi_wstrb = writes[write_next].strobe;
      end
    end
    if (next_edge % 2 == 0 && read_next < reads.size() && !s_axi_arvalid) begin
      flexible = reads[read_next].deadline != 0;
      if (flexible ? reads[read_next].address_edge <= next_edge : reads[read_next].address_edge == next_edge) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = reads[read_next].addr;
      end
    end

    // responses held back for the first wait aclk cycles
    s_axi_bready = !(b_pending.size() > 0 && b_held < writes[b_pending[0]].wait_cycles);
    s_axi_rready = !(r_pending.size() > 0 && r_held < reads[r_pending[0]].wait_cycles);
  endtask

  // CHECKS, three quarters of a period after each rising edge of clk
  task automatic check_vstub();
    logic [VSTUB_W-1:0] seen;
    logic [VSTUB_W-1:0] want;

    seen = {vstub_first, vstub_valid, vstub_veto, vstub_sector, vstub_key, vstub_bend, vstub_layers,
            vstub_count, vstub_size};
    if (cycle < judge_from)
      return;
    want = '0;
    if (expected.exists(cycle))
      want = expected[cycle];
    if (seen !== want)
      fail($sformatf("vstub first %b valid %h/%h veto %h/%h sector %h/%h key %h/%h bend %h/%h layers %h/%h count %h/%h size %h/%h (seen/expected)",
                     seen[132], seen[131:128], want[131:128], seen[127:124], want[127:124], seen[123:116], want[123:116],
                     seen[115:92], want[115:92], seen[91:80], want[91:80], seen[79:68], want[79:68],
                     seen[67:36], want[67:36], seen[35:0], want[35:0]));
    if (seen[132] === 1'b1) begin
      if (slot_queue.size() == 0) begin
        fail("vstub_first without a crossing");
      end else begin
        int latency;
        latency = cycle - slot_queue.pop_front() - 1;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end
      if (first_out < 0)
        first_out = cycle;
      last_out = cycle;
      outputs_seen++;
    end
    while (slot_queue.size() > 0 && slot_queue[0] + 16 < cycle) begin
      fail($sformatf("no vstub_first for the crossing of cycle %0d", slot_queue[0]));
      void'(slot_queue.pop_front());
    end
  endtask

  task automatic check_axi();
    int edge_next;
    int index;
    int taken;
    int slave_ready_edges;
    bit write_part;
    bit port_open;
    bit idle;
    logic [2:0] readies;

    edge_next = cycle + 1;
    rst_high = rst_n ? rst_high + 1 : 0;
    if (!rst_n)
      core_edges = 0;
    if (!aresetn)
      slave_edges = 0;
    if (cycle < axi_from)
      return;

    // readies and responses while the slave or the core is in reset
    if (!aresetn) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("ready high while aresetn is low");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("response valid while aresetn is low");
      return;
    end
    if (!rst_n && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      fail("ready high while the core is in reset");

    // response raised by its bound edge, judged in that cycle
    // rst_n before the bound leaves an answer that the note does not time, so the loose limit stays.
    if (!rst_n) begin
      foreach (b_bound[i])
        b_bound[i] = 0;
      foreach (r_bound[i])
        r_bound[i] = 0;
    end
    if (b_pending.size() > 0 && b_bound[0] > 0 && cycle >= b_bound[0]) begin
      if (s_axi_bvalid !== 1'b1)
        fail($sformatf("bvalid low at edge %0d, %0d clk edges after the commit of the %s of %h to %h taken at edge %0d",
                       cycle, cycle - b_taken[0] - COMMIT_DELAY, write_kind(writes[b_pending[0]]),
                       writes[b_pending[0]].data, writes[b_pending[0]].addr, b_taken[0]));
      b_bound[0] = 0;
      bounds_judged++;
    end
    if (r_pending.size() > 0 && r_bound[0] > 0 && cycle >= r_bound[0]) begin
      if (s_axi_rvalid !== 1'b1)
        fail($sformatf("rvalid low at edge %0d, %0d clk edges after the commit of the %s of %h taken at edge %0d",
                       cycle, cycle - r_taken[0] - COMMIT_DELAY, read_kind(reads[r_pending[0]]),
                       reads[r_pending[0]].addr, r_taken[0]));
      r_bound[0] = 0;
      bounds_judged++;
    end

    // readies low until they rise after a release, then together on an idle slave
    slave_ready_edges = test_mode ? 2 : 3;
    port_open = rst_n && core_edges >= CORE_READY_EDGES && slave_edges >= slave_ready_edges;
    idle = !aw_done && !w_done && b_pending.size() == 0 && r_pending.size() == 0;
    readies = {s_axi_awready, s_axi_wready, s_axi_arready};
    if (rst_n && !port_open && readies !== 3'b000)
      fail($sformatf("readies %b before they rise, %0d aclk edges after rst_n and %0d after aresetn rose",
                     readies, core_edges, slave_edges));
    if (port_open && idle && (core_edges == CORE_READY_EDGES || slave_edges == slave_ready_edges) &&
        readies !== 3'b111)
      fail($sformatf("readies %b after they rise, %0d aclk edges after rst_n and %0d after aresetn rose",
                     readies, core_edges, slave_edges));
    if (edge_next % 2 != 0)
      return;

    // ready again in the aclk cycle after a response
    if (edge_next == idle_edge && rst_high > 32 && !aw_done && !w_done && b_pending.size() == 0 &&
        r_pending.size() == 0 && (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1))
      fail($sformatf("slave not ready at edge %0d, two aclk cycles after a response", edge_next));

    // one transfer at a time
    if ((aw_done || w_done || b_pending.size() > 0 || r_pending.size() > 0) && s_axi_arready !== 1'b0)
      fail("arready high while a transfer is held");
    if (aw_done && s_axi_awready !== 1'b0)
      fail("awready high after the address was taken");
    if (w_done && s_axi_wready !== 1'b0)
      fail("wready high after the data was taken");
    if (port_open && aw_done && !w_done && s_axi_wready !== 1'b1)
      fail("wready low while the address waits for its data");
    if (port_open && w_done && !aw_done && s_axi_awready !== 1'b1)
      fail("awready low while the data waits for its address");

    // address and data handshakes at this edge
    write_part = aw_done || w_done;
    if (write_next < writes.size()) begin
      if (s_axi_awvalid) begin
        if (s_axi_awready === 1'b1) begin
          aw_fire = 1'b1;
          aw_done = 1'b1;
          aw_edge_seen = edge_next;
        end else if (writes[write_next].deadline == 0 || edge_next >= writes[write_next].deadline) begin
          fail($sformatf("awready low at edge %0d for the write to %h", edge_next, writes[write_next].addr));
          write_next++;
          aw_done = 1'b0;
          w_done = 1'b0;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
      end
      if (s_axi_wvalid) begin
        if (s_axi_wready === 1'b1) begin
          w_fire = 1'b1;
          w_done = 1'b1;
          w_edge_seen = edge_next;
        end else if (writes[write_next].deadline == 0 || edge_next >= writes[write_next].deadline) begin
          fail($sformatf("wready low at edge %0d for the write to %h", edge_next, writes[write_next].addr));
          write_next++;
          aw_done = 1'b0;
          w_done = 1'b0;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
      end
      if (aw_done && w_done) begin
        taken = aw_edge_seen > w_edge_seen ? aw_edge_seen : w_edge_seen;
        b_pending.push_back(write_next);
        b_taken.push_back(taken);
        b_bound.push_back(taken + COMMIT_DELAY + write_span(writes[write_next]));
        write_next++;
        aw_done = 1'b0;
        w_done = 1'b0;
      end
    end
    if (read_next < reads.size() && s_axi_arvalid) begin
      if (s_axi_arready === 1'b1) begin
        // a read taken with a part of a write commits after the write, at an edge the note leaves open
        write_part = write_part || aw_fire || w_fire;
        ar_fire = 1'b1;
        r_pending.push_back(read_next);
        r_taken.push_back(edge_next);
        r_bound.push_back(write_part ? 0 : edge_next + COMMIT_DELAY + read_span(reads[read_next]));
        read_next++;
      end else if (reads[read_next].deadline == 0 || edge_next >= reads[read_next].deadline) begin
        fail($sformatf("arready low at edge %0d for the read of %h", edge_next, reads[read_next].addr));
        read_next++;
        s_axi_arvalid = 1'b0;
      end
    end

    // write response
    // rst_n that falls after the taken edge can refuse the transfer before its commit, so a response is
    // early only while rst_n has stayed high since then.
    if (b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_last_resp))
      fail("write response changed before bready");
    b_stalled = 1'b0;
    if (s_axi_bvalid === 1'b1) begin
      if (b_pending.size() == 0) begin
        fail("write response without a write");
      end else if (edge_next <= b_taken[0] + COMMIT_DELAY && rst_high > cycle - b_taken[0]) begin
        fail($sformatf("write response before the commit of the write taken at edge %0d", b_taken[0]));
      end else if (s_axi_bready) begin
        index = b_pending.pop_front();
        void'(b_taken.pop_front());
        void'(b_bound.pop_front());
        b_held = 0;
        idle_edge = edge_next + 4;
        if (!writes[index].allowed[s_axi_bresp[1]] || s_axi_bresp[0] !== 1'b0)
          fail($sformatf("bresp %0d for the write of %h to %h", s_axi_bresp, writes[index].data, writes[index].addr));
      end else begin
        b_held++;
        b_stalled = 1'b1;
        b_last_resp = s_axi_bresp;
      end
    end else if (s_axi_bvalid !== 1'b0) begin
      fail("bvalid unknown");
    end
    if (b_pending.size() > 0 &&
        edge_next > b_taken[0] + COMMIT_DELAY + RESPONSE_LIMIT + 2 * writes[b_pending[0]].wait_cycles) begin
      fail($sformatf("no response for the write to %h taken at edge %0d", writes[b_pending[0]].addr, b_taken[0]));
      void'(b_pending.pop_front());
      void'(b_taken.pop_front());
      void'(b_bound.pop_front());
    end

    // read response
    if (r_stalled && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_last_resp || s_axi_rdata !== r_last_data))
      fail("read response changed before rready");
    r_stalled = 1'b0;
    if (s_axi_rvalid === 1'b1) begin
      if (r_pending.size() == 0) begin
        fail("read response without a read");
      end else if (edge_next <= r_taken[0] + COMMIT_DELAY && rst_high > cycle - r_taken[0]) begin
        fail($sformatf("read response before the commit of the read taken at edge %0d", r_taken[0]));
      end else if (s_axi_rready) begin
        read_t item;
        index = r_pending.pop_front();
        taken = r_taken.pop_front();
        void'(r_bound.pop_front());
        item = reads[index];
        r_held = 0;
        idle_edge = edge_next + 4;
        if (!item.allowed[s_axi_rresp[1]] || s_axi_rresp[0] !== 1'b0)
          fail($sformatf("rresp %0d (rdata %h) for the read of %h taken at edge %0d", s_axi_rresp, s_axi_rdata,
                         item.addr, taken));
        else if (s_axi_rresp[1] && s_axi_rdata !== 32'd0)
          fail($sformatf("rdata %h with SLVERR for the read of %h taken at edge %0d", s_axi_rdata, item.addr, taken));
        else if (!s_axi_rresp[1] && ((s_axi_rdata ^ item.expect_data) & item.compare) != 0 &&
                 ((s_axi_rdata ^ item.other_data) & item.compare) != 0)
          fail($sformatf("rdata %h for the read of %h taken at edge %0d, expected %h (bits %h)",
                         s_axi_rdata, item.addr, taken, item.expect_data, item.compare));
      end else begin
        r_held++;
        r_stalled = 1'b1;
        r_last_resp = s_axi_rresp;
        r_last_data = s_axi_rdata;
      end
    end else if (s_axi_rvalid !== 1'b0) begin
      fail("rvalid unknown");
    end
    if (r_pending.size() > 0 &&
        edge_next > r_taken[0] + COMMIT_DELAY + RESPONSE_LIMIT + 2 * reads[r_pending[0]].wait_cycles) begin
      fail($sformatf("no response for the read of %h taken at edge %0d", reads[r_pending[0]].addr, r_taken[0]));
      void'(r_pending.pop_front());
      void'(r_taken.pop_front());
      void'(r_bound.pop_front());
    end
  endtask

  // RESULTS
  task automatic finish_run();
    if (write_next < writes.size() || read_next < reads.size())
      fail($sformatf("%0d writes and %0d reads never taken", writes.size() - write_next, reads.size() - read_next));
    if (b_pending.size() > 0 || r_pending.size() > 0)
      fail("responses still outstanding at the end");
    if (slot_queue.size() > 0)
      fail($sformatf("%0d crossings never left", slot_queue.size()));
    if (writes.size() + reads.size() > 0 && bounds_judged == 0)
      fail("no response judged against its bound");
    if (latency_max < 0) begin
      fail("no crossing left, so the latency is not measured");
    end else begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max || latency_max != 10)
        fail($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));
    end
    if (test == "workload") begin
      if (outputs_seen < 1000) begin
        fail($sformatf("only %0d crossings left in the workload", outputs_seen));
      end else if ((last_out - first_out) % (outputs_seen - 1) == 0) begin
        $display("FIGURE frame_cycles %0d", (last_out - first_out) / (outputs_seen - 1));
      end else begin
        $display("FIGURE frame_cycles %0.3f", real'(last_out - first_out) / real'(outputs_seen - 1));
      end
    end
    $display("%0d cycles, %0d crossings out, %0d writes, %0d reads, %0d response bounds, %0d errors", cycles,
             outputs_seen, writes.size(), reads.size(), bounds_judged, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // MAIN
  initial begin
    real quarter;
    int  mode;

    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test given");
      $finish(0);
    end
    if (!$value$plusargs("period_ns=%f", period))
      period = 12.5;
    if ($value$plusargs("test_mode=%d", mode))
      test_mode = mode[0];
    read_case();
    foreach (slot_of[at])
      slot_queue.push_back(slot_of[at]);
    $display("test %s: %0d cycles, %0d writes, %0d reads, %0d crossings out", test, cycles, writes.size(),
             reads.size(), slot_queue.size());

    // watchdog
    fork
      begin
        #(period * (cycles + 1000));
        $display("BENCH FAIL watchdog at cycle %0d", cycle);
        $finish(0);
      end
    join_none

    quarter = period / 4.0;
    forever begin
      #(quarter);
      drive_inputs();
      drive_axi();
      #(quarter);
      clk = 1'b0;
      #(quarter);
      check_vstub();
      check_axi();
      #(quarter);
      cycle++;
      if (cycle == cycles)
        finish_run();
      clk = 1'b1;
      aclk = cycle % 2 == 0;
      if (aclk) begin
        core_edges = rst_n ? core_edges + 1 : 0;
        slave_edges = aresetn ? slave_edges + 1 : 0;
      end
    end
  end

endmodule
