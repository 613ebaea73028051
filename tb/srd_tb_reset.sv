// Reset status testbench

package srd_tb_reset_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import srd_tb_pkg::*;
  import srd_tb_env_pkg::*;

  localparam logic [31:0] STATUS_CORE_FIELDS = STATUS_ARMED | STATUS_CAPTURING | STATUS_SECTOR_VALID | STATUS_RUNNING;

  class reset_environment extends environment;

    function new(virtual srd_tb_if pins);
      super.new(pins);
    endfunction

    // Channel reset

    // Read STATUS, REMAP and PASS_CYCLES in turn while the channel is in reset
    task check_in_channel_reset(int rounds);
      logic [31:0] mask;

      mask = STATUS_CORE_READY | STATUS_BUSY | STATUS_CORE_FIELDS | STATUS_PASS;
      for (int i = 0; i < rounds; i++) begin
        bus.queue(1'b0, STATUS_ADDRESS, '0);
        bus.queue(1'b0, REMAP_ADDRESS, '0);
        bus.queue(1'b0, PASS_CYCLES_ADDRESS, '0);
      end
      bus.run();
      for (int i = 0; i < rounds; i++) begin
        if (bus.error[3 * i] || (bus.read_data[3 * i] & mask) != STATUS_BUSY)
          report_error($sformatf("STATUS read %0d in channel reset: %s, %08h, expected %08h under mask %08h", i,
                                 bus.response_name(bus.error[3 * i]), bus.read_data[3 * i], STATUS_BUSY, mask));
        if (bus.error[3 * i + 1] || bus.read_data[3 * i + 1] != 32'hE4)
          report_error($sformatf("REMAP read %0d in channel reset: %s, %08h, expected 000000e4", i,
                                 bus.response_name(bus.error[3 * i + 1]), bus.read_data[3 * i + 1]));
        if (bus.error[3 * i + 2] || bus.read_data[3 * i + 2] != 32'd0)
          report_error($sformatf("PASS_CYCLES read %0d in channel reset: %s, %08h, expected 0", i,
                                 bus.response_name(bus.error[3 * i + 2]), bus.read_data[3 * i + 2]));
      end
    endtask

    // Wait for the core, then check that it shows the channel reset's figures
    task check_after_channel_reset(string what);
      wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 1000.0, {"core ready ", what});
      wait_status(STATUS_BUSY, 0, 500.0, {"idle ", what});
      check_status(STATUS_BUSY | STATUS_CORE_FIELDS | STATUS_PASS, 0, what);
      bus.read_expect(REMAP_ADDRESS, 32'hE4, {"REMAP ", what});
      bus.read_expect(PASS_CYCLES_ADDRESS, 32'd0, {"PASS_CYCLES ", what});
    endtask

    task test_reset_status_ch();
      logic [31:0] status;
      real reset_time;

      // Run a job into its second pass
      load_case("budget", "");
      write_config();
      capture_case(0);
      start_job();
      while (beat_first_cycle[1] < 0)
        @(pins.channel);
      wait_fabric(40);

      // Check that the status differs from its reset values before the reset
      read_status(status);
      if ((status & (STATUS_CORE_FIELDS | STATUS_PASS)) != (STATUS_SECTOR_VALID | STATUS_RUNNING | 32'h100))
        report_error($sformatf("STATUS reads %08h in pass 1, expected SECTOR_VALID, RUNNING and PASS 1", status));
      bus.read_expect(REMAP_ADDRESS, expected_remap[0][31:0], "REMAP in pass 1");

      // Hold a beat, so that none may move after the reset
      pins.ready_mode = 1;
      wait_channel(2);
      while (pins.channel.llr_valid !== 1'b1)
        @(pins.channel);
      beat_limit = beat_total;

      // Check the fabric side while the channel is in reset
      note("channel reset in pass 1");
      assert_channel_reset();
      wait_fabric(12);
      check_in_channel_reset(4);
      release_channel_reset();
      pins.ready_mode = 0;
      check_after_channel_reset("after channel reset in a job");
      map_job_end(1'b0);
      beat_job_active = 1'b0;

      // Reset the channel in mid-capture
      note("channel reset in mid-capture");
      arm();
      drive_case_beats(0, 40, 1'b1, 0);
      fork
        drive_case_beats(40, 100, 1'b0, 0);
        begin
          wait_channel(10);
          assert_channel_reset();
          reset_time = $realtime;
          wait_channel(30);
          release_channel_reset();

          // Read STATUS from the most that status may lag on, across the release
          // The reset may cross back during these reads, so CORE_READY and BUSY
          // are left unchecked.
          while ($realtime - reset_time < 10 * fabric_period_ns)
            @(pins.fabric);
          for (int i = 0; i < 24; i++)
            bus.queue(1'b0, STATUS_ADDRESS, '0);
          bus.run();
        end
      join

      for (int i = 0; i < 24; i++)
        if (bus.error[i] || (bus.read_data[i] & STATUS_CORE_FIELDS) != 0)
          report_error($sformatf("STATUS read %0d after channel reset in mid-capture: %s, %08h, %s", i,
                                 bus.response_name(bus.error[i]), bus.read_data[i],
                                 "expected ARMED, CAPTURING, SECTOR_VALID and RUNNING low"));

      check_after_channel_reset("after channel reset in mid-capture");
      check_events(EVENT_CAPTURED, 0, "after channel reset in mid-capture");
    endtask

    // Fabric reset

    // Pulse the fabric reset while the core is idle, read PASSES in the first
    // cycle after it with REMAP and PASS_CYCLES right behind, then STATUS in
    // every later cycle. The figures read their reset values until the status
    // crosses back, and the STATUS fields under quiet_mask never rise.
    task check_idle_fabric_reset(int trial, logic [31:0] quiet_mask);
      bus.write(PASSES_ADDRESS, 32'd5, 1'b0, "PASSES before the fabric reset");

      // Shift the reset against the channel clock, and vary its length
      repeat ((3 * trial) % 11) @(posedge pins.clk_ch);
      assert_fabric_reset(1 + trial % 4);

      bus.queue(1'b0, PASSES_ADDRESS, '0);
      bus.queue(1'b0, REMAP_ADDRESS, '0);
      bus.queue(1'b0, PASS_CYCLES_ADDRESS, '0);
      for (int i = 0; i < 30; i++)
        bus.queue(1'b0, STATUS_ADDRESS, '0);
      bus.run(1'b1);

      if (bus.error[0] || bus.read_data[0] != 32'd2)
        report_error($sformatf("fabric reset %0d, cycle 1: %s, PASSES %08h, expected 2", trial,
                               bus.response_name(bus.error[0]), bus.read_data[0]));
      if (bus.error[1] || bus.read_data[1] != 32'hE4)
        report_error($sformatf("fabric reset %0d, cycle 2: %s, REMAP %08h, expected 000000e4", trial,
                               bus.response_name(bus.error[1]), bus.read_data[1]));
      if (bus.error[2] || bus.read_data[2] != 32'd0)
        report_error($sformatf("fabric reset %0d, cycle 3: %s, PASS_CYCLES %08h, expected 0", trial,
                               bus.response_name(bus.error[2]), bus.read_data[2]));

      for (int i = 3; i < 33; i++) begin
        if (bus.error[i] || (bus.read_data[i] & STATUS_CORE_READY) == 0)
          report_error($sformatf("fabric reset %0d, cycle %0d: %s, STATUS %08h, expected CORE_READY", trial, i + 1,
                                 bus.response_name(bus.error[i]), bus.read_data[i]));
        if ((bus.read_data[i] & quiet_mask) != 0)
          report_error($sformatf("fabric reset %0d, cycle %0d: STATUS %08h, expected 0 under mask %08h", trial, i + 1,
                                 bus.read_data[i], quiet_mask));
      end
    endtask

    task test_reset_status_fab();
      logic [31:0] pass_cycles;
      logic [31:0] remap;
      logic [31:0] status;

      // Reset the fabric with no sector and no job since power-up
      // The figures then equal their reset values on both sides of the
      // crossing, so every field may be checked in every read.
      for (int trial = 0; trial < 21; trial++)
        check_idle_fabric_reset(trial, STATUS_CORE_FIELDS | STATUS_PASS);
      note("21 idle fabric resets with no job since power-up");

      // Leave figures of a job that differ from the reset values
      load_case("budget", "");
      write_config();
      capture_case(0);
      start_job();
      finish_job(1);
      bus.read(PASS_CYCLES_ADDRESS, pass_cycles);
      bus.read(REMAP_ADDRESS, remap);
      if (pass_cycles == 0 || remap != expected_remap[case_passes - 1][31:0])
        report_error($sformatf("PASS_CYCLES %08h and REMAP %08h after the job, expected nonzero and %08h",
                               pass_cycles, remap, expected_remap[case_passes - 1][31:0]));

      // Reset the fabric after the job
      // The first reset invalidates the sector, which status may show late.
      check_idle_fabric_reset(21, STATUS_ARMED | STATUS_CAPTURING | STATUS_RUNNING);
      for (int trial = 22; trial < 27; trial++)
        check_idle_fabric_reset(trial, STATUS_CORE_FIELDS);
      note("6 idle fabric resets after a job");

      // Check that the job's pass figures return once BUSY has fallen
      // REMAP is not read here: the flush of a fabric reset sets the remap
      // table to identity, so it does not return to the job's figure.
      wait_status(STATUS_BUSY, 0, 20 * fabric_period_ns, "BUSY after an idle fabric reset");
      read_status(status);
      if ((status & (STATUS_CORE_FIELDS | STATUS_PASS)) != (32'(case_passes - 1) << 8))
        report_error($sformatf("STATUS reads %08h after the fabric resets, expected PASS %0d alone", status,
                               case_passes - 1));
      bus.read_expect(PASS_CYCLES_ADDRESS, pass_cycles, "PASS_CYCLES after the fabric resets");
    endtask

    task run();
      note($sformatf("test %s", test_name));
      power_up();
      case (test_name)
        "reset_status_ch": test_reset_status_ch();
        "reset_status_fab": test_reset_status_fab();
        default: report_error($sformatf("unknown test %s", test_name));
      endcase

      // Check that the stream stays quiet
      wait_channel(50);
      finish_run();
    endtask
  endclass

endpackage

module srd_tb_reset;
  timeunit 1ns;
  timeprecision 1ps;

  import srd_tb_pkg::*;
  import srd_tb_reset_pkg::*;

  srd_tb_if pins ();

  logic [15:0] scan_out;
  logic channel_reset_n = 1'b0;

  // Pins as the design sees them
  // The design reads copies taken 1 ps before each rising edge of the clock
  // that samples them, because Verilator does not wake the design's
  // combinational logic on a class write to an interface signal.
  localparam real COPY_LEAD_NS = 0.001;

  logic rst_fab_pin = 1'b0;
  logic cap_valid_pin = 1'b0;
  logic cap_sector_start_pin = 1'b0;
  logic [27:0] cap_sample_pin = '0;
  logic [3:0] cap_dropout_pin = '0;
  logic llr_ready_pin = 1'b0;
  logic ahb_hsel_pin = 1'b0;
  logic [11:0] ahb_haddr_pin = '0;
  logic [1:0] ahb_htrans_pin = '0;
  logic ahb_hwrite_pin = 1'b0;
  logic [2:0] ahb_hsize_pin = 3'd2;
  logic [31:0] ahb_hwdata_pin = '0;

  task automatic copy_fabric_pins();
    rst_fab_pin = pins.rst_fab_n;
    ahb_hsel_pin = pins.ahb_hsel;
    ahb_haddr_pin = pins.ahb_haddr;
    ahb_htrans_pin = pins.ahb_htrans;
    ahb_hwrite_pin = pins.ahb_hwrite;
    ahb_hsize_pin = pins.ahb_hsize;
    ahb_hwdata_pin = pins.ahb_hwdata;
  endtask

  task automatic copy_channel_pins();
    cap_valid_pin = pins.cap_valid;
    cap_sector_start_pin = pins.cap_sector_start;
    cap_sample_pin = pins.cap_sample;
    cap_dropout_pin = pins.cap_dropout;
    llr_ready_pin = pins.llr_ready;
  endtask

  srd dut (
    .clk_ch(pins.clk_ch),
    .clk_fab(pins.clk_fab),
    .rst_ch_n(channel_reset_n),
    .rst_fab_n(rst_fab_pin),
    .cap_valid(cap_valid_pin),
    .cap_sector_start(cap_sector_start_pin),
    .cap_sample(cap_sample_pin),
    .cap_dropout(cap_dropout_pin),
    .scan_in(16'd0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .llr_valid(pins.llr_valid),
    .llr_data(pins.llr_data),
    .llr_ready(llr_ready_pin),
    .scan_out(scan_out),
    .ahb_hsel(ahb_hsel_pin),
    .ahb_haddr(ahb_haddr_pin),
    .ahb_htrans(ahb_htrans_pin),
    .ahb_hwrite(ahb_hwrite_pin),
    .ahb_hsize(ahb_hsize_pin),
    .ahb_hwdata(ahb_hwdata_pin),
    .ahb_hready(pins.ahb_hready),
    .ahb_hrdata(pins.ahb_hrdata),
    .ahb_hreadyout(pins.ahb_hreadyout),
    .ahb_hresp(pins.ahb_hresp),
    .irq(pins.irq)
  );

  srd_tb_llr_monitor monitor (
    .clk(pins.clk_ch),
    .rst_n(channel_reset_n),
    .llr_valid(pins.llr_valid),
    .llr_ready(llr_ready_pin),
    .llr_data(pins.llr_data)
  );

  // Clocks

  // Take the channel period from +period_ns, in whole picoseconds
  initial begin
    int period_ps;
    real low_ns;

    if (!$value$plusargs("period_ns=%f", channel_period_ns))
      channel_period_ns = 0.909;
    period_ps = $rtoi(channel_period_ns * 1000.0 + 0.5);
    channel_high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns - COPY_LEAD_NS) copy_channel_pins();
      #(COPY_LEAD_NS) pins.clk_ch = 1'b1;
      #(channel_high_ns) pins.clk_ch = 1'b0;
    end
  end

  // Start the fabric clock at an odd phase, since the clocks are asynchronous
  initial begin
    #(0.37);
    forever begin
      #(fabric_period_ns / 2.0 - COPY_LEAD_NS) copy_fabric_pins();
      #(COPY_LEAD_NS) pins.clk_fab = 1'b1;
      #(fabric_period_ns / 2.0) pins.clk_fab = 1'b0;
    end
  end

  // Copy the channel reset to the pin at each falling edge of clk_ch
  // A class write to an interface signal does not wake an asynchronous reset
  // in the design under Verilator, so a netlist's reset flops would otherwise
  // see the assertion only at the next clock edge.
  always @(negedge pins.clk_ch)
    channel_reset_n = pins.rst_ch_n;

  // Hold llr_ready high, or low to keep a beat presented
  always @(posedge pins.clk_ch)
    pins.llr_ready <= (pins.ready_mode == 0);

  // Run control

  real watchdog_ns = 100000.0;
  reset_environment tests;

  always @(posedge pins.clk_fab)
    if (error_count >= 10 && !run_finished) begin
      note("stopping after ten errors");
      finish_run();
    end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset_status_ch";
    tests = new(pins);
    fork
      tests.run();
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_any
  end

endmodule
