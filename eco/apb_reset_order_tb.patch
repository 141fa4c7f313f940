--- a/tb/apb_order_tb.sv
+++ b/tb/apb_order_tb.sv
@@ -0,0 +1,515 @@
+// APB reset order testbench
+
+`timescale 1ns / 1ps
+
+module apb_order_tb;
+
+  localparam logic [11:0] REG_CTRL       = 12'h004;
+  localparam logic [11:0] REG_DAMPING    = 12'h028;
+  localparam logic [11:0] REG_UC_ADDR    = 12'h100;
+  localparam logic [11:0] REG_UC_DATA_LO = 12'h104;
+  localparam logic [11:0] REG_UC_DATA_HI = 12'h108;
+
+  localparam int KIND_DAMPING = 0;
+  localparam int KIND_START = 1;
+  localparam int KIND_UC_WRITE = 2;
+  localparam int KIND_UC_READ = 3;
+  localparam int KINDS = 4;
+
+  // Crossing bound of the request toggle and the APB reset status
+  localparam real BOUND_NS = 1.0;
+
+  // Edge numbers from the first pclk edge after presetn falls
+  localparam int SETUP_EDGE = 2;
+  localparam int RECOVERY_EDGE = 7;
+
+  real core_period = 0.678168;
+  real pclk_period = 10.0;
+  real origin = 20.0;
+  int  errors = 0;
+
+  logic pclk = 1'b0;
+  logic core_clk = 1'b0;
+  longint core_cycle = 0;
+  longint pclk_cycle = 0;
+  logic presetn = 1'b0;
+  logic core_reset_n = 1'b0;
+  logic pclk_rst_n;
+  logic core_rst_n;
+
+  logic [11:0] paddr = '0;
+  logic        psel = 1'b0;
+  logic        penable = 1'b0;
+  logic        pwrite = 1'b0;
+  logic [31:0] pwdata = '0;
+  logic [31:0] prdata;
+  logic        pready;
+  logic        pslverr;
+  logic        irq;
+
+  logic        req_toggle;
+  logic [9:0]  req_addr;
+  logic        req_write;
+  logic [31:0] req_wdata;
+  logic        ack_toggle;
+  logic [31:0] ack_rdata;
+  logic        ack_err;
+  logic        core_irq;
+
+  logic        start;
+  logic        path;
+  logic        uc_req;
+  logic        uc_write;
+  logic [6:0]  uc_addr;
+  logic [63:0] uc_wdata;
+  logic        uc_ack = 1'b0;
+  logic [63:0] uc_rdata = '0;
+  logic        coef_req;
+  logic        coef_write;
+  logic [4:0]  coef_index;
+  logic [35:0] coef_wdata;
+  logic        coef_ack = 1'b0;
+  logic [15:0] damping;
+  logic [15:0] cap_start;
+  logic [15:0] bulk_delay;
+  logic [15:0] fir_h0;
+  logic [15:0] fir_h1;
+  logic [15:0] fir_h2;
+  logic [15:0] fir_h3;
+
+  // Place every edge at its absolute time
+  initial begin
+    real rise;
+    forever begin
+      rise = origin + core_cycle * core_period;
+      #(rise - core_period / 2.0 - $realtime);
+      core_clk = 1'b0;
+      #(rise - $realtime);
+      core_clk = 1'b1;
+      core_cycle++;
+    end
+  end
+
+  initial begin
+    real rise;
+    forever begin
+      rise = origin + 3.3 + pclk_cycle * pclk_period;
+      #(rise - pclk_period / 2.0 - $realtime);
+      pclk = 1'b0;
+      #(rise - $realtime);
+      pclk = 1'b1;
+      pclk_cycle++;
+    end
+  end
+
+  dpd_reset_sync #(.STAGES(2)) u_pclk_reset (
+    .clk    (pclk),
+    .arst_n (presetn),
+    .rst_n  (pclk_rst_n)
+  );
+
+  dpd_reset_sync #(.STAGES(3)) u_core_reset (
+    .clk    (core_clk),
+    .arst_n (core_reset_n),
+    .rst_n  (core_rst_n)
+  );
+
+  dpd_apb_bridge u_bridge (
+    .clk        (pclk),
+    .rst_n      (pclk_rst_n),
+    .paddr      (paddr),
+    .psel       (psel),
+    .penable    (penable),
+    .pwrite     (pwrite),
+    .pwdata     (pwdata),
+    .prdata     (prdata),
+    .pready     (pready),
+    .pslverr    (pslverr),
+    .irq        (irq),
+    .req_toggle (req_toggle),
+    .req_addr   (req_addr),
+    .req_write  (req_write),
+    .req_wdata  (req_wdata),
+    .ack_toggle (ack_toggle),
+    .ack_rdata  (ack_rdata),
+    .ack_err    (ack_err),
+    .core_rst_n (core_rst_n),
+    .core_irq   (core_irq)
+  );
+
+  // Delay the request toggle and the APB reset status on their way to the core. The two leave the
+  // bridge on the same pclk edge when the setup phase falls at edge 2, and zero-delay simulation
+  // lets them reach the core together, so the bench sets their order here.
+  real  toggle_delay = 0.0;
+  real  status_delay = 0.0;
+  logic core_req_toggle;
+  logic core_apb_rst_n;
+
+  always @(req_toggle)
+    core_req_toggle <= #(toggle_delay) req_toggle;
+
+  always @(pclk_rst_n)
+    core_apb_rst_n <= #(status_delay) pclk_rst_n;
+
+  dpd_regs u_regs (
+    .clk         (core_clk),
+    .rst_n       (core_rst_n),
+    .req_toggle  (core_req_toggle),
+    .req_addr    (req_addr),
+    .req_write   (req_write),
+    .req_wdata   (req_wdata),
+    .apb_rst_n   (core_apb_rst_n),
+    .ack_toggle  (ack_toggle),
+    .ack_rdata   (ack_rdata),
+    .ack_err     (ack_err),
+    .irq_level   (core_irq),
+    .start       (start),
+    .path        (path),
+    .busy        (1'b0),
+    .done        (1'b0),
+    .iter_cycles (16'h0),
+    .link_error  (1'b0),
+    .uc_req      (uc_req),
+    .uc_write    (uc_write),
+    .uc_addr     (uc_addr),
+    .uc_wdata    (uc_wdata),
+    .uc_ack      (uc_ack),
+    .uc_err      (1'b0),
+    .uc_rdata    (uc_rdata),
+    .coef_req    (coef_req),
+    .coef_write  (coef_write),
+    .coef_index  (coef_index),
+    .coef_wdata  (coef_wdata),
+    .coef_ack    (coef_ack),
+    .coef_err    (1'b0),
+    .coef_rdata  (36'h0),
+    .damping     (damping),
+    .peak_lag    (5'd0),
+    .peak_frac   (8'd0),
+    .cap_start   (cap_start),
+    .bulk_delay  (bulk_delay),
+    .fir_h0      (fir_h0),
+    .fir_h1      (fir_h1),
+    .fir_h2      (fir_h2),
+    .fir_h3      (fir_h3),
+    .running     (1'b0),
+    .aligned     (4'h0),
+    .lane_fault  (1'b0),
+    .lane_events (16'h0)
+  );
+
+  // Answer the microcode port as the sequencer does when idle, a write in one cycle and a read in
+  // three, and count every start and microcode write
+  int   starts = 0;
+  int   uc_writes = 0;
+  logic [1:0] uc_read_wait = '0;
+
+  always @(posedge core_clk) begin
+    uc_ack <= 1'b0;
+    if (uc_read_wait != 2'd0) begin
+      uc_read_wait <= uc_read_wait - 2'd1;
+      if (uc_read_wait == 2'd1) begin
+        uc_ack <= 1'b1;
+        uc_rdata <= {32'hC0DE_0000 + 32'(uc_addr), 32'h0};
+      end
+    end else if (uc_req === 1'b1 && uc_write === 1'b1) begin
+      uc_ack <= 1'b1;
+      uc_writes++;
+    end else if (uc_req === 1'b1) begin
+      uc_read_wait <= 2'd2;
+    end
+    if (start === 1'b1)
+      starts++;
+    if (coef_req === 1'b1)
+      coef_ack <= 1'b1;
+    else
+      coef_ack <= 1'b0;
+  end
+
+  // Sample both crossings as the first stage of each core synchronizer does, and note the core edge
+  // at which each change was taken
+  logic   seen_toggle;
+  logic   seen_status;
+  longint toggle_edge = -1;
+  longint status_edge = -1;
+
+  always @(posedge core_clk) begin
+    seen_toggle <= core_req_toggle;
+    seen_status <= core_apb_rst_n;
+    if (seen_toggle !== core_req_toggle && toggle_edge < 0)
+      toggle_edge <= core_cycle;
+    if (seen_status === 1'b1 && core_apb_rst_n === 1'b0 && status_edge < 0)
+      status_edge <= core_cycle;
+  end
+
+  // A held transfer takes one pready, which must fall in an access phase. The check uses sampled
+  // values, because the master drops psel in the time step of the edge that takes pready.
+  bit checks_on = 1'b0;
+
+  ready_in_access: assert property (@(posedge pclk)
+    disable iff (!checks_on)
+    pready === 1'b1 |-> psel === 1'b1 && penable === 1'b1)
+    else fail("pready high outside an access phase");
+
+  function automatic void fail(string message);
+    errors++;
+    $display("BENCH FAIL: %s (at %0t)", message, $time);
+  endfunction
+
+  // Plain APB access for setup and read-back
+  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
+                            output logic [31:0] rdata, output logic error);
+    int waits;
+    @(posedge pclk);
+    psel <= 1'b1;
+    penable <= 1'b0;
+    pwrite <= write;
+    paddr <= address;
+    pwdata <= wdata;
+    @(posedge pclk);
+    penable <= 1'b1;
+    waits = 0;
+    forever begin
+      @(posedge pclk);
+      if (pready === 1'b1)
+        break;
+      waits++;
+      if (waits > 20) begin
+        fail($sformatf("access to 0x%03h never ends", address));
+        break;
+      end
+    end
+    rdata = prdata;
+    error = pslverr;
+    psel <= 1'b0;
+    penable <= 1'b0;
+  endtask
+
+  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
+    logic [31:0] rdata;
+    logic error;
+    apb_access(1'b1, address, wdata, rdata, error);
+    if (error !== 1'b0)
+      fail($sformatf("write to 0x%03h ends with pslverr %b", address, error));
+  endtask
+
+  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
+    logic error;
+    apb_access(1'b0, address, 32'h0, rdata, error);
+    if (error !== 1'b0)
+      fail($sformatf("read of 0x%03h ends with pslverr %b", address, error));
+  endtask
+
+  // Hold one transfer whose setup phase the bridge samples at edge 2 of a 20 ns APB reset. Give the
+  // edge at which pready rose and the answer.
+  task automatic held_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
+                               output int ready_edge, output logic error, output logic [31:0] rdata);
+    int edge_number;
+    toggle_edge = -1;
+    status_edge = -1;
+
+    // Let presetn fall 4 ns after a pclk edge, so that edge 1 comes 6 ns later
+    @(posedge pclk);
+    #4.0;
+    fork
+      begin
+        presetn = 1'b0;
+        #20.0;
+        presetn = 1'b1;
+      end
+      begin
+        @(posedge pclk);
+        psel <= 1'b1;
+        penable <= 1'b0;
+        pwrite <= write;
+        paddr <= address;
+        pwdata <= wdata;
+        @(posedge pclk);
+        penable <= 1'b1;
+        edge_number = SETUP_EDGE;
+        ready_edge = -1;
+        while (ready_edge < 0) begin
+          @(posedge pclk);
+          edge_number++;
+          if (pready === 1'b1)
+            ready_edge = edge_number - 1;
+          else if (edge_number > 20) begin
+            fail($sformatf("held access to 0x%03h never ends", address));
+            ready_edge = edge_number;
+          end
+        end
+        rdata = prdata;
+        error = pslverr;
+        psel <= 1'b0;
+        penable <= 1'b0;
+      end
+    join
+    repeat (4) @(posedge pclk);
+    if (toggle_edge < 0 || status_edge < 0)
+      fail($sformatf("the core took no toggle (%0d) or no reset status (%0d)", toggle_edge, status_edge));
+  endtask
+
+  // Run one kind of transfer with the toggle skew_ns later than the reset status (earlier where
+  // negative), and count how often it ran from the registers and pulses that it drives
+  localparam int MOST_EDGES = 3;
+
+  int tally [KINDS][2 * MOST_EDGES + 1][3];
+
+  task automatic order_round(int kind, int serial, real skew_ns, real base_ns, bit require_once);
+    logic [31:0] value;
+    logic [31:0] addr_before;
+    logic [31:0] rdata;
+    logic [11:0] address;
+    logic [31:0] wdata;
+    logic write;
+    logic error;
+    int ready_edge;
+    int lead;
+    int runs;
+    int starts_before;
+    int writes_before;
+    string what;
+    toggle_delay = base_ns + (skew_ns > 0.0 ? skew_ns : 0.0);
+    status_delay = base_ns + (skew_ns < 0.0 ? -skew_ns : 0.0);
+
+    // Prepare the registers that show a run
+    wdata = 32'h0;
+    case (kind)
+      KIND_DAMPING: begin
+        what = "DAMPING write";
+        address = REG_DAMPING;
+        write = 1'b1;
+        apb_write(REG_DAMPING, 32'h0);
+        wdata = 32'h1000 + 32'(serial);
+      end
+      KIND_START: begin
+        what = "START";
+        address = REG_CTRL;
+        write = 1'b1;
+        wdata = 32'h1;
+      end
+      KIND_UC_WRITE: begin
+        what = "UC_DATA_HI write";
+        address = REG_UC_DATA_HI;
+        write = 1'b1;
+        apb_write(REG_UC_ADDR, 32'(serial % 64));
+        apb_write(REG_UC_DATA_LO, 32'h5EED_0000 + 32'(serial));
+        wdata = 32'h0DD0_0000 + 32'(serial);
+      end
+      default: begin
+        what = "UC_DATA_HI read";
+        address = REG_UC_DATA_HI;
+        write = 1'b0;
+        apb_write(REG_UC_ADDR, 32'(serial % 64));
+        apb_read(REG_UC_DATA_LO, value);
+      end
+    endcase
+    apb_read(REG_UC_ADDR, addr_before);
+    repeat (2) @(posedge pclk);
+    starts_before = starts;
+    writes_before = uc_writes;
+
+    held_transfer(write, address, wdata, ready_edge, error, rdata);
+    repeat (6) @(posedge pclk);
+
+    // Count the runs
+    case (kind)
+      KIND_DAMPING: begin
+        apb_read(REG_DAMPING, value);
+        runs = value == (wdata & 32'hFFFF) ? 1 : 0;
+        if (value != 32'h0 && runs == 0)
+          fail($sformatf("DAMPING reads 0x%08h after a held write of 0x%08h", value, wdata));
+      end
+      KIND_START: runs = starts - starts_before;
+      KIND_UC_WRITE: begin
+        runs = uc_writes - writes_before;
+        apb_read(REG_UC_ADDR, value);
+        if (value != addr_before + 32'(runs))
+          fail($sformatf("UC_ADDR steps from %0d to %0d for %0d microcode writes", addr_before, value, runs));
+      end
+      default: begin
+        apb_read(REG_UC_ADDR, value);
+        runs = int'(value - addr_before);
+      end
+    endcase
+
+    // Judge by the row for S at edge 2: pready at R with pslverr and prdata 0, once (+allow_drop: or not at all)
+    if (ready_edge != RECOVERY_EDGE || error !== 1'b1 || rdata !== 32'h0)
+      fail($sformatf("held %s, toggle %0.2f ns after the reset status: pready at edge %0d, pslverr %b, prdata 0x%08h",
+                     what, skew_ns, ready_edge, error, rdata));
+    if (runs < (require_once ? 1 : 0) || runs > 1)
+      fail($sformatf("held %s, toggle %0.2f ns after the reset status: ran %0d times", what, skew_ns, runs));
+    if ($test$plusargs("order_detail"))
+      $display("apb_order: held %s, toggle %0.2f ns after the reset status, core edges %0d: pready at edge %0d, pslverr %b, prdata 0x%08h, ran %0d times",
+               what, skew_ns, toggle_edge - status_edge, ready_edge, error, rdata, runs);
+    lead = int'(toggle_edge - status_edge);
+    if (lead < -MOST_EDGES || lead > MOST_EDGES)
+      fail($sformatf("held %s: the core took the toggle %0d edges after the reset status", what, lead));
+    else
+      tally[kind][lead + MOST_EDGES][runs < 0 ? 0 : (runs > 2 ? 2 : runs)]++;
+  endtask
+
+  initial begin
+    real skew_ns;
+    real limit_ns;
+    real step_ns;
+    int serial;
+    bit require_once;
+    string kinds [KINDS];
+    kinds = '{"DAMPING write", "START", "UC_DATA_HI write", "UC_DATA_HI read"};
+    require_once = !$test$plusargs("allow_drop");
+    tally = '{default: '{default: '{default: 0}}};
+
+    // Power up with both resets
+    #60.0;
+    presetn = 1'b1;
+    core_reset_n = 1'b1;
+    repeat (10) @(posedge pclk);
+    checks_on = 1'b1;
+
+    // Sweep the skew over twice the crossing bound in each direction, from two base delays
+    limit_ns = 2.0 * BOUND_NS;
+    step_ns = 0.05;
+    serial = 0;
+    for (int base = 0; base < 2; base++) begin
+      skew_ns = -limit_ns;
+      while (skew_ns < limit_ns + step_ns / 2.0) begin
+        for (int kind = 0; kind < KINDS; kind++) begin
+          order_round(kind, serial, skew_ns, base * 0.37, require_once);
+          serial++;
+        end
+        skew_ns += step_ns;
+      end
+      $display("apb_order: skews from %0.2f to %0.2f ns from a base delay of %0.2f ns done, %0d rounds", -limit_ns,
+               limit_ns, base * 0.37, serial);
+    end
+
+    // Report the outcomes by the core edges from the reset status to the toggle
+    for (int kind = 0; kind < KINDS; kind++)
+      for (int lead = -MOST_EDGES; lead <= MOST_EDGES; lead++)
+        $display("apb_order: held %s, toggle taken %0d core edges after the reset status: ran 0 times %0d, once %0d, twice %0d",
+                 kinds[kind], lead, tally[kind][lead + MOST_EDGES][0], tally[kind][lead + MOST_EDGES][1],
+                 tally[kind][lead + MOST_EDGES][2]);
+
+    // Check that both orders were met, two core edges apart at least, for every kind
+    for (int kind = 0; kind < KINDS; kind++)
+      for (int lead = -2; lead <= 2; lead++)
+        if (tally[kind][lead + MOST_EDGES][0] + tally[kind][lead + MOST_EDGES][1] + tally[kind][lead + MOST_EDGES][2] == 0)
+          fail($sformatf("held %s never had the toggle taken %0d core edges after the reset status", kinds[kind], lead));
+
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL: %0d errors", errors);
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #2000000.0;
+    fail("watchdog after 2 ms");
+    $display("BENCH FAIL: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
--- a/tb/fecht_dpd_tb.sv
+++ b/tb/fecht_dpd_tb.sv
@@ -539,7 +539,7 @@
       return;
     if (address[11:2] == 10'd0 && waits != 0)
       fail($sformatf("ID answered after %0d wait states", waits));
-    if (address[11:2] != 10'd0 && (waits < 2 || waits > 3))
+    if (address[11:2] != 10'd0 && waits != 3)
       fail($sformatf("access to 0x%03h answered after %0d wait states", address, waits));
   endfunction
 
@@ -1041,6 +1041,68 @@
     $display("FIGURE latency_cycles %0d", first);
   endtask
 
+  // Count the wait states of each path through the core over the phases of the setup edge against
+  // core_clk. The interface gives three. Every path answers within nine core cycles of the
+  // toggle, so its answer is always taken at the first pclk edge after the setup phase.
+  localparam int PHASE_BINS = 8;
+
+  task automatic check_wait_phases();
+    logic [11:0] address [6];
+    logic        write [6];
+    string       what [6];
+    logic [31:0] value;
+    logic error;
+    int waits;
+    bit aborted;
+    int phase_hits [PHASE_BINS];
+    int counts [5];
+    int covered;
+    int accesses;
+    int phase_bin;
+    int fewest;
+    real phase;
+    address = '{REG_CAP_START, REG_CAP_START, REG_UC_DATA_LO, REG_UC_DATA_HI, REG_COEF_Q0, REG_COEF_I0};
+    write = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
+    what = '{"CAP_START write", "CAP_START read", "UC_DATA_LO read", "UC_DATA_HI write", "COEF_Q0 read",
+             "COEF_I0 write"};
+    fewest = 99;
+    wait_pclks(10);
+    for (int path = 0; path < 6; path++) begin
+      phase_hits = '{default: 0};
+      counts = '{default: 0};
+      accesses = 0;
+      covered = 0;
+
+      // Keep the microcode writes away from the words of the loaded program
+      if (address[path] == REG_UC_DATA_HI)
+        apb_write(REG_UC_ADDR, 32'd64);
+
+      // Vary the idle cycles between accesses until every phase bin holds two setup edges
+      while (covered < PHASE_BINS && accesses < 48) begin
+        wait_pclks(accesses % 3);
+        apb_access(write[path], address[path], 32'(accesses), value, error, waits, aborted);
+        if (error !== 1'b0 || aborted)
+          fail($sformatf("%s in the wait state sweep ends with pslverr %b", what[path], error));
+        check_waits(address[path], waits, core_up_pclks > 8);
+        counts[waits > 4 ? 4 : waits]++;
+        if (waits < fewest)
+          fewest = waits;
+        phase = (master_setup_ns - origin) / core_period;
+        phase_bin = int'($floor((phase - $floor(phase)) * PHASE_BINS));
+        phase_hits[phase_bin]++;
+        if (phase_hits[phase_bin] == 2)
+          covered++;
+        accesses++;
+      end
+      if (covered < PHASE_BINS)
+        fail($sformatf("%s: %0d accesses reached two setup edges in %0d of %0d core_clk phase bins", what[path], accesses,
+                       covered, PHASE_BINS));
+      $display("%s: %s, %0d accesses over %0d core_clk phase bins: 0 to 4 wait states %0d %0d %0d %0d %0d", test_name,
+               what[path], accesses, PHASE_BINS, counts[0], counts[1], counts[2], counts[3], counts[4]);
+    end
+    $display("%s: fewest wait states of a core access over the phase sweep: %0d", test_name, fewest);
+  endtask
+
   task automatic test_apb();
     logic [31:0] value;
     logic [35:0] coefficient;
@@ -1258,6 +1320,9 @@
     read_coefficient(5, coefficient);
     expect_equal("coefficient 5 after a core reset", coefficient, 0);
     $display("%s: access during a core reset checked", test_name);
+
+    // Sweep the wait states over the core_clk phase
+    check_wait_phases();
   endtask
 
   task automatic test_backpressure();
@@ -2215,6 +2280,7 @@
   localparam int HELD_UC_WRITE = 1;
   localparam int HELD_UC_READ = 2;
   localparam int HELD_ID = 3;
+  localparam int HELD_DAMPING = 4;
   localparam logic [31:0] UC_READ_MARK = 32'hA5C3_0000;
 
   real         held_reset_ns = APB_RESET_NS;
@@ -2339,17 +2405,16 @@
         most = 0;
       end else if (opened >= recovery) begin
         row = 5;
-        ok = normal && (ready == opened + 2 || ready == opened + 3);
+        ok = normal && ready == opened + 3;
       end else if (opened >= 3) begin
         row = 4;
-        ok = normal && (ready == recovery + 2 || ready == recovery + 3);
+        ok = normal && ready == recovery + 3;
       end else if (opened == 2) begin
         row = 3;
         ok = refused && ready == recovery;
-        least = 0;
       end else if (ready <= 2) begin
         row = 1;
-        ok = normal && (ready == opened + 2 || ready == opened + 3);
+        ok = normal && ready == opened + 3;
       end else begin
         row = 2;
         ok = refused && opened >= 0 && ready == recovery;
@@ -2448,6 +2513,16 @@
         runs = int'(value - base);
         wanted = UC_READ_MARK + base;
       end
+      HELD_DAMPING: begin
+        held_write[0] = 1'b1;
+        held_address[0] = REG_DAMPING;
+        held_wdata[0] = 32'h1000 + base;
+        held_point(REG_DAMPING, 32'h0, REG_STATUS, 32'h0, 1'b0, point * core_period);
+        apb_read(REG_DAMPING, value);
+        runs = int'(value == held_wdata[0]);
+        if (value != 32'h0 && !runs)
+          fail($sformatf("DAMPING reads 0x%08h after a held write of 0x%08h", value, held_wdata[0]));
+      end
       default: begin
         held_write[0] = 1'b0;
         held_address[0] = REG_ID;
@@ -2605,6 +2680,11 @@
     held_sweep(HELD_UC_READ, first_point, last_point, 1, "UC_DATA_HI read");
     held_sweep(HELD_ID, first_point, last_point, 1, "ID read");
 
+    // Write a plain register with the setup phase at edges 1 to 3. At edge 2 the toggle and the
+    // reset status leave the bridge on one pclk edge.
+    held_sweep(HELD_DAMPING, -int'($ceil(2.2 * pclk_period / core_period)), -int'($ceil(0.9 * pclk_period / core_period)),
+               1, "DAMPING write");
+
     // Resets ending up to nine pclk cycles before the setup phase
     early = 1 - int'($ceil(9.0 * pclk_period / core_period));
     held_sweep(HELD_UC_WRITE, early, first_point - 1, 3, "UC_DATA_HI write, early reset");
