`timescale 1ps/1ps
// Clock controller netlist check: shift, at-speed capture and handoffs at a flop clock pin of each domain
//
// The tester drives the patterns of the specification's test protocol on a 10 ns sclk grid. Every scan_en edge
// falls in a tester cycle with sclk held low, at a random point in the first 4.5 ns, and sclk stays low for three
// cycles after it, so the fast clocks meet the fall at a different phase in every pattern.
module occ_capture_tb;

  localparam int DOMAINS = 3;
  localparam int PCLK_HIGH = 493;
  localparam int PCLK_LOW = 493;
  localparam int FCLK_HIGH = 556;
  localparam int FCLK_LOW = 555;
  localparam int SLOW_HALF = 5000;
  localparam int TESTER_CYCLE = 10000;
  localparam int LATEST_CHANGE = 4500;
  localparam int SHIFT_PULSES = 4;
  localparam int RANDOM_PATTERNS = 12;
  // three synchronizer stages, then the 16-cycle wait
  localparam int MIN_WAIT_CYCLES = 19;

  logic pclk = 1'b0;
  logic fclk = 1'b0;
  logic rclk = 1'b0;
  logic sclk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] test_domain = 2'd3;

  logic pclk_pin;
  logic fclk_pin;
  logic rclk_pin;

  occ_harness u_harness (
    .pclk(pclk),
    .fclk(fclk),
    .rclk(rclk),
    .sclk(sclk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .test_domain(test_domain),
    .pclk_pin(pclk_pin),
    .fclk_pin(fclk_pin),
    .rclk_pin(rclk_pin)
  );

  // free-running clocks with random start phases
  int pclk_start;
  int fclk_start;

  initial begin
    pclk_start = $urandom_range(PCLK_HIGH + PCLK_LOW - 1);
    fclk_start = $urandom_range(FCLK_HIGH + FCLK_LOW - 1);
  end

  initial begin
    #(pclk_start);
    forever begin
      pclk = 1'b1;
      #(PCLK_HIGH);
      pclk = 1'b0;
      #(PCLK_LOW);
    end
  end

  initial begin
    #(fclk_start);
    forever begin
      fclk = 1'b1;
      #(FCLK_HIGH);
      fclk = 1'b0;
      #(FCLK_LOW);
    end
  end

  always #(SLOW_HALF) rclk = ~rclk;

  // pin observation
  string domain_name[DOMAINS] = '{"pclk", "fclk", "rclk"};
  int min_phase[DOMAINS] = '{PCLK_LOW, FCLK_LOW, SLOW_HALF};
  int high_phase[DOMAINS] = '{PCLK_HIGH, FCLK_HIGH, SLOW_HALF};
  int period[DOMAINS] = '{PCLK_HIGH + PCLK_LOW, FCLK_HIGH + FCLK_LOW, 2 * SLOW_HALF};

  bit watching = 1'b0;
  int errors = 0;
  int rises[DOMAINS];
  time last_edge[DOMAINS];
  time rise_time[DOMAINS][4];
  time fall_time[DOMAINS][4];
  int falls[DOMAINS];
  int shortest_wait = 1000;
  int patterns = 0;

  task automatic fail(input string message);
    $display("MISS %0t ps: %s", $time, message);
    errors++;
  endtask

  task automatic observe(input int domain, input logic value);
    time phase;
    if (!watching) begin
      last_edge[domain] = $time;
      return;
    end
    if ($isunknown(value)) begin
      fail($sformatf("%s pin is %b", domain_name[domain], value));
      return;
    end
    phase = $time - last_edge[domain];
    if (phase < min_phase[domain]) begin
      fail($sformatf("%s pin runt, %s phase of %0d ps", domain_name[domain], value ? "low" : "high", phase));
    end
    last_edge[domain] = $time;
    if (value) begin
      if (rises[domain] < 4) begin
        rise_time[domain][rises[domain]] = $time;
      end
      rises[domain]++;
    end else begin
      if (falls[domain] < 4) begin
        fall_time[domain][falls[domain]] = $time;
      end
      falls[domain]++;
    end
  endtask

  always @(pclk_pin) observe(0, pclk_pin);
  always @(fclk_pin) observe(1, fclk_pin);
  always @(rclk_pin) observe(2, rclk_pin);

  task automatic clear_counts();
    for (int domain = 0; domain < DOMAINS; domain++) begin
      rises[domain] = 0;
      falls[domain] = 0;
    end
  endtask

  // tester cycles
  time cycle_start;

  task automatic tester_cycle(input bit pulse);
    cycle_start = $time;
    if (pulse) begin
      sclk = 1'b1;
      #(SLOW_HALF);
      sclk = 1'b0;
      #(TESTER_CYCLE - SLOW_HALF);
    end else begin
      #(TESTER_CYCLE);
    end
  endtask

  // scan_en changes in a cycle with sclk low, within the tester's window
  task automatic scan_enable_cycle(input logic value, output time changed_at);
    int offset;
    offset = $urandom_range(LATEST_CHANGE, 100);
    cycle_start = $time;
    #(offset);
    scan_en = value;
    changed_at = $time;
    #(TESTER_CYCLE - offset);
  endtask

  task automatic check_shift(input string phase);
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (rises[domain] != SHIFT_PULSES) begin
        fail($sformatf("%s: %s pin rose %0d times for %0d sclk pulses", phase, domain_name[domain], rises[domain],
                       SHIFT_PULSES));
      end
    end
  endtask

  task automatic check_fast_capture(input int domain, input bit selected, input time fall_edge);
    int wait_cycles;
    if (!selected) begin
      if (rises[domain] != 0) begin
        fail($sformatf("%s pin pulsed %0d times while test_domain is %0d", domain_name[domain], rises[domain],
                       test_domain));
      end
      return;
    end
    if (rises[domain] != 2 || falls[domain] != 2) begin
      fail($sformatf("%s capture gave %0d rising and %0d falling edges, not two pulses", domain_name[domain],
                     rises[domain], falls[domain]));
      return;
    end
    wait_cycles = (rise_time[domain][0] - fall_edge) / period[domain];
    if (wait_cycles < shortest_wait) begin
      shortest_wait = wait_cycles;
    end
    if (wait_cycles < MIN_WAIT_CYCLES) begin
      fail($sformatf("%s capture pulse %0d cycles after the scan_en fall, at least %0d needed", domain_name[domain],
                     wait_cycles, MIN_WAIT_CYCLES));
    end
    for (int pulse = 0; pulse < 2; pulse++) begin
      if (fall_time[domain][pulse] - rise_time[domain][pulse] != high_phase[domain]) begin
        fail($sformatf("%s capture pulse %0d is high for %0d ps", domain_name[domain], pulse,
                       fall_time[domain][pulse] - rise_time[domain][pulse]));
      end
    end
    if (rise_time[domain][1] - rise_time[domain][0] != period[domain]) begin
      fail($sformatf("%s capture pulses are %0d ps apart", domain_name[domain],
                     rise_time[domain][1] - rise_time[domain][0]));
    end
  endtask

  // One pattern: load, capture in one domain, return to shift
  task automatic pattern(input logic [1:0] domain);
    time fall_edge;
    time rise_edge;
    test_domain = domain;
    patterns++;

    clear_counts();
    repeat (SHIFT_PULSES) tester_cycle(1'b1);
    check_shift($sformatf("load before capture of domain %0d", domain));

    clear_counts();
    scan_enable_cycle(1'b0, fall_edge);
    repeat (3) tester_cycle(1'b0);
    tester_cycle(domain == lobelia_pkg::DOMAIN_RCLK);
    repeat (2) tester_cycle(1'b0);
    check_fast_capture(0, domain == lobelia_pkg::DOMAIN_PCLK, fall_edge);
    check_fast_capture(1, domain == lobelia_pkg::DOMAIN_FCLK, fall_edge);
    if (rises[2] != (domain == lobelia_pkg::DOMAIN_RCLK ? 1 : 0)) begin
      fail($sformatf("rclk pin pulsed %0d times in capture of domain %0d", rises[2], domain));
    end

    clear_counts();
    scan_enable_cycle(1'b1, rise_edge);
    repeat (3) tester_cycle(1'b0);
    for (int index = 0; index < DOMAINS; index++) begin
      if (rises[index] != 0) begin
        fail($sformatf("%s pin pulsed on the return to shift", domain_name[index]));
      end
    end
  endtask

  initial begin
    int pclk_edges;
    int fclk_edges;

    // functional mode clears the controllers from X
    #(50000);
    watching = 1'b1;
    clear_counts();
    pclk_edges = 0;
    fclk_edges = 0;
    fork
      begin
        repeat (40) begin
          @(posedge pclk);
          pclk_edges++;
        end
      end
      begin
        repeat (36) begin
          @(posedge fclk);
          fclk_edges++;
        end
      end
    join
    #1;
    if (rises[0] < pclk_edges || rises[1] < fclk_edges) begin
      fail($sformatf("functional mode passed %0d pclk and %0d fclk edges", rises[0], rises[1]));
    end

    // test_mode and test_domain are static through a pattern, so their own switch is not watched
    watching = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) tester_cycle(1'b0);
    watching = 1'b1;

    for (int domain = 0; domain < 4; domain++) begin
      pattern(2'(domain));
    end
    repeat (RANDOM_PATTERNS) begin
      pattern(2'($urandom_range(3)));
    end
    clear_counts();
    repeat (SHIFT_PULSES) tester_cycle(1'b1);
    check_shift("final unload");

    if (errors == 0) begin
      $display("CHECK occ_capture PASS %0d cycles shortest wait over %0d patterns", shortest_wait, patterns);
    end else begin
      $display("CHECK occ_capture FAIL %0d misses over %0d patterns", errors, patterns);
      $error("occ_capture failed");
    end
    $finish;
  end

  initial begin
    #(20us);
    $display("CHECK occ_capture FAIL time-out");
    $error("occ_capture time-out");
    $finish;
  end

endmodule
