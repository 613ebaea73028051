// Testbench environment

package srd_tb_env_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import srd_tb_pkg::*;

  // The transfers and tests are class methods because Verilator copies a
  // module task into every caller, which made the bench's C++ too large
  // to compile in reasonable time.

  // AHB-Lite master

  class bus_master;
    virtual srd_tb_if pins;
    bus_request_t requests[$];
    logic [31:0] read_data[$];
    bit error[$];

    function new(virtual srd_tb_if pins);
      this.pins = pins;
    endfunction

    function bus_request_t transfer(bit write, logic [11:0] address, logic [31:0] data);
      bus_request_t request;

      request.select = 1'b1;
      request.trans = 2'b10;
      request.write = write;
      request.address = address;
      request.size = 3'd2;
      request.data = write ? data : $urandom;
      return request;
    endfunction

    function void queue(bit write, logic [11:0] address, logic [31:0] data);
      requests.push_back(transfer(write, address, data));
    endfunction

    task present(bus_request_t request);
      pins.ahb_hsel <= request.select;
      pins.ahb_htrans <= request.trans;
      pins.ahb_hwrite <= request.write;
      pins.ahb_haddr <= request.address;
      pins.ahb_hsize <= request.size;
    endtask

    task idle();
      pins.ahb_hsel <= 1'b0;
      pins.ahb_htrans <= 2'b00;
      pins.ahb_hwrite <= 1'b0;
      pins.ahb_haddr <= 12'($urandom);
      pins.ahb_hsize <= 3'd2;
    endtask

    // Run the queued transfers back to back, checking every response. An
    // address phase is held while the data phase before it is stalled.
    // With release_reset, rst_fab_n rises at the edge before the first
    // address phase, which then falls in the first cycle after reset.
    task run(bit release_reset = 1'b0);
      int count;
      int next;
      int presented;
      int in_data;
      int completed;
      int cycles;
      bit error_started;
      bit waited;
      logic ready;
      logic response;
      logic [31:0] data;

      count = requests.size();
      read_data = {};
      error = {};
      for (int i = 0; i < count; i++) begin
        read_data.push_back('0);
        error.push_back(1'b0);
      end
      next = 0;
      presented = -1;
      in_data = -1;
      completed = 0;
      cycles = 0;
      error_started = 1'b0;
      waited = 1'b0;

      @(pins.fabric);
      if (release_reset)
        pins.rst_fab_n <= 1'b1;
      if (count > 0) begin
        present(requests[0]);
        presented = 0;
        next = 1;
      end

      while (completed < count) begin
        @(pins.fabric);
        ready = pins.fabric.ahb_hready;
        response = pins.fabric.ahb_hresp;
        data = pins.fabric.ahb_hrdata;
        cycles++;
        if (cycles > 50) begin
          fatal($sformatf("AHB transfer to %03h did not complete in 50 cycles", requests[completed].address));
          break;
        end

        // Finish the data phase
        if (in_data >= 0) begin
          if (ready === 1'b1) begin
            if (response === 1'b1 && !error_started)
              report_error($sformatf("AHB ERROR to %03h lasted one cycle", requests[in_data].address));
            if (response !== 1'b1 && error_started)
              report_error($sformatf("AHB ERROR to %03h dropped HRESP in its second cycle", requests[in_data].address));
            if (response === 1'bx)
              report_error($sformatf("AHB response to %03h is unknown", requests[in_data].address));
            error[in_data] = (response === 1'b1);
            read_data[in_data] = data;
            in_data = -1;
            completed++;
            error_started = 1'b0;
            waited = 1'b0;
          end else begin
            // Allow the one wait state of a COMMAND or WINDOW_ADDR write
            if (response !== 1'b1 && !waited && !error_started && takes_wait(requests[in_data]))
              waited = 1'b1;
            else if (response !== 1'b1)
              report_error($sformatf("AHB transfer to %03h got a wait state", requests[in_data].address));
            else if (error_started)
              report_error($sformatf("AHB ERROR to %03h lasted over two cycles", requests[in_data].address));
            if (response === 1'b1)
              error_started = 1'b1;
          end
        end

        // Move a taken address phase to its data phase
        if (presented >= 0 && ready === 1'b1) begin
          in_data = presented;
          pins.ahb_hwdata <= requests[presented].data;
          presented = -1;
        end

        // Present the next address phase
        if (presented < 0) begin
          if (next < count) begin
            present(requests[next]);
            presented = next;
            next++;
          end else begin
            idle();
          end
        end
      end
      requests = {};
    endtask

    task write(logic [11:0] address, logic [31:0] data, bit expect_error, string what);
      queue(1'b1, address, data);
      run();
      if (error[0] != expect_error)
        report_error($sformatf("%s: write of %08h to %03h got %s, expected %s", what, data, address,
                               response_name(error[0]), response_name(expect_error)));
    endtask

    task read(logic [11:0] address, output logic [31:0] data);
      queue(1'b0, address, '0);
      run();
      data = read_data[0];
      if (error[0])
        report_error($sformatf("read of %03h got ERROR", address));
    endtask

    task read_expect(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;

      read(address, data);
      if (data !== expected)
        report_error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    endtask

    task read_error(logic [11:0] address, string what);
      queue(1'b0, address, '0);
      run();
      if (!error[0])
        report_error($sformatf("%s: read of %03h got OKAY, expected ERROR", what, address));
    endtask

    static function bit takes_wait(bus_request_t request);
      return request.write && request.size == 3'd2 && (request.address == COMMAND_ADDRESS || request.address == WINDOW_ADDR_ADDRESS);
    endfunction

    static function string response_name(bit error);
      return error ? "ERROR" : "OKAY";
    endfunction
  endclass

  // Stimulus, job flow and tests

  class environment;
    virtual srd_tb_if pins;
    bus_master bus;
    int lanes;

    // loaded case
    string case_name;
    logic [31:0] case_config[7];
    hex_words_t capture_words;
    hex_words_t expected_beats;
    hex_words_t expected_gains;
    hex_words_t expected_map;
    hex_words_t expected_remap;
    int case_groups;
    int case_passes;
    int case_units;

    function new(virtual srd_tb_if pins);
      this.pins = pins;
      bus = new(pins);
      lanes = 4;
      case_name = "";
      case_groups = 0;
      case_passes = 0;
      case_units = 0;
    endfunction

    // Registers

    task command(logic [31:0] value, bit expect_error, string what);
      bus.write(COMMAND_ADDRESS, value, expect_error, what);
    endtask

    task read_status(output logic [31:0] status);
      bus.read(STATUS_ADDRESS, status);
    endtask

    task wait_status(logic [31:0] mask, logic [31:0] value, real timeout_ns, string what);
      logic [31:0] status;
      real start;

      start = $realtime;
      forever begin
        read_status(status);
        if ((status & mask) == value)
          break;
        if ($realtime - start > timeout_ns)
          fatal($sformatf("%s: STATUS is %08h after %0.0f ns, waiting for %08h under mask %08h", what, status,
                          timeout_ns, value, mask));
        repeat (2) @(pins.fabric);
      end
    endtask

    task check_status(logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] status;

      read_status(status);
      if ((status & mask) != value)
        report_error($sformatf("%s: STATUS is %08h, expected %08h under mask %08h", what, status, value, mask));
    endtask

    task wait_event(logic [31:0] mask, real timeout_ns, string what);
      logic [31:0] events;
      real start;

      start = $realtime;
      forever begin
        bus.read(EVENTS_ADDRESS, events);
        if ((events & mask) == mask)
          break;
        if ($realtime - start > timeout_ns)
          fatal($sformatf("%s: EVENTS is %08h after %0.0f ns", what, events, timeout_ns));
        repeat (8) @(pins.fabric);
      end
    endtask

    task check_events(logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] events;

      bus.read(EVENTS_ADDRESS, events);
      if ((events & mask) != value)
        report_error($sformatf("%s: EVENTS is %08h, expected %08h under mask %08h", what, events, value, mask));
    endtask

    task clear_events(logic [31:0] mask);
      bus.write(EVENTS_ADDRESS, mask, 1'b0, "clear events");
      check_events(mask, 0, "events after RW1C");
    endtask

    task wait_fabric(int cycles);
      repeat (cycles) @(pins.fabric);
    endtask

    task wait_channel(int cycles);
      repeat (cycles) @(pins.channel);
    endtask

    task check_irq(logic expected, string what);
      repeat (2) @(pins.fabric);
      if (pins.fabric.irq !== expected)
        report_error($sformatf("irq is %b %s", pins.fabric.irq, what));
    endtask

    // Window

    task window_read(bit map, int index, output logic [33:0] value);
      logic [31:0] address;

      address = (map ? 32'h1000 : 32'h0) | 32'(index);

      // Check that the write clears WINDOW_READY
      bus.queue(1'b1, WINDOW_ADDR_ADDRESS, address);
      bus.queue(1'b0, STATUS_ADDRESS, '0);
      bus.run();
      if (bus.error[0])
        report_error($sformatf("window write of %08h got ERROR", address));
      if ((bus.read_data[1] & STATUS_WINDOW_READY) != 0)
        report_error($sformatf("WINDOW_READY still set after the write of %08h", address));
      wait_status(STATUS_WINDOW_READY, STATUS_WINDOW_READY, 1000.0, "window read");
      read_window_data(map, value);
    endtask

    // Read both data registers back to back
    task read_window_data(bit map, output logic [33:0] value);
      bus.queue(1'b0, WINDOW_DATA0_ADDRESS, '0);
      bus.queue(1'b0, WINDOW_DATA1_ADDRESS, '0);
      bus.run();
      if (bus.error[0] || bus.error[1])
        report_error("window data read got ERROR");
      if (map) begin
        value = {bus.read_data[1][1:0], bus.read_data[0]};
        if (bus.read_data[1][31:2] != 0)
          report_error($sformatf("WINDOW_DATA1 unused bits read %08h", bus.read_data[1]));
      end else begin
        value = 34'(bus.read_data[0][9:0]);
        if (bus.read_data[0][31:10] != 0 || bus.read_data[1] != 0)
          report_error($sformatf("gain window data has unused bits set: %08h %08h", bus.read_data[0],
                                 bus.read_data[1]));
      end
    endtask

    // Write a second address while the read of the first is still crossing.
    // WINDOW_READY must then come with the second address's value.
    task window_overtake(logic [31:0] first_address, logic [31:0] second_address, logic [33:0] first_value,
                         logic [33:0] second_value);
      logic [33:0] value;

      if (first_value == second_value)
        report_error($sformatf("window addresses %08h and %08h hold the same value, so the check proves nothing",
                               first_address, second_address));

      // Check that both writes are taken and the second one holds
      bus.queue(1'b1, WINDOW_ADDR_ADDRESS, first_address);
      bus.queue(1'b1, WINDOW_ADDR_ADDRESS, second_address);
      bus.queue(1'b0, WINDOW_ADDR_ADDRESS, '0);
      bus.queue(1'b0, STATUS_ADDRESS, '0);
      bus.run();
      if (bus.error[0] || bus.error[1])
        report_error($sformatf("back-to-back window writes of %08h and %08h got %s and %s", first_address,
                               second_address, bus.response_name(bus.error[0]), bus.response_name(bus.error[1])));
      if (bus.read_data[2] != second_address)
        report_error($sformatf("WINDOW_ADDR reads %08h after back-to-back writes, expected %08h", bus.read_data[2],
                               second_address));
      if ((bus.read_data[3] & STATUS_WINDOW_READY) != 0)
        report_error($sformatf("WINDOW_READY set right after the write of %08h", second_address));

      // Check that the data are those of the second address
      wait_status(STATUS_WINDOW_READY, STATUS_WINDOW_READY, 1000.0, "window read after back-to-back writes");
      read_window_data(second_address[12], value);
      if (value !== second_value)
        report_error($sformatf("window data after writes of %08h then %08h is %09h, expected %09h", first_address,
                               second_address, value, second_value));
      else
        note($sformatf("window read of %08h overtook the read of %08h", second_address, first_address));
    endtask

    task check_gains(hex_words_t expected, string what);
      logic [33:0] value;
      int wrong;

      wrong = 0;
      for (int region = 0; region < 64; region++) begin
        window_read(1'b0, region, value);
        if (value[9:0] !== expected[region][9:0]) begin
          report_error($sformatf("%s: gain of region %0d is %0d, expected %0d", what, region, value[9:0],
                                 expected[region][9:0]));
          wrong++;
        end
      end
      if (wrong == 0)
        note($sformatf("%s: 64 gains match", what));
    endtask

    task check_unit_gains(string what);
      hex_words_t unit;

      for (int region = 0; region < 64; region++)
        unit.push_back(64'd256);
      check_gains(unit, what);
    endtask

    task check_map(hex_words_t expected, int stride, string what);
      logic [33:0] value;
      int checked;
      int wrong;

      checked = 0;
      wrong = 0;
      for (int w = 0; w < expected.size(); w += stride) begin
        window_read(1'b1, w, value);
        checked++;
        if (value !== expected[w][33:0]) begin
          report_error($sformatf("%s: map word %0d is %09h, expected %09h", what, w, value, expected[w][33:0]));
          wrong++;
        end
      end
      if (wrong == 0)
        note($sformatf("%s: %0d map words match", what, checked));
    endtask

    // Resets

    task power_up();
      logic [31:0] id;

      pins.rst_ch_n = 1'b0;
      pins.rst_fab_n = 1'b0;
      pins.ready_mode = 0;
      wait_fabric(8);

      // Release the channel reset between clock edges
      @(pins.channel);
      #(channel_high_ns / 2.0);
      pins.rst_ch_n = 1'b1;

      // Read ID in the first cycle after the fabric reset
      bus.queue(1'b0, ID_ADDRESS, '0);
      bus.run(1'b1);
      id = bus.read_data[0];
      if (bus.error[0] || id[31:4] != 28'h5352440)
        fatal($sformatf("ID reads %08h (%s), expected 5352440 and LANES", id, bus.response_name(bus.error[0])));
      lanes = int'(id[3:0]);
      if (lanes < 3 || lanes > 5)
        fatal($sformatf("ID gives %0d lanes, expected 3 to 5", lanes));
      note($sformatf("ID %08h, %0d lanes", id, lanes));
      wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 500.0, "core ready after power-up");
    endtask

    // Assert the channel reset between clock edges
    task assert_channel_reset();
      @(pins.channel);
      #(channel_high_ns / 3.0);
      pins.rst_ch_n = 1'b0;
      note("rst_ch_n asserted");
    endtask

    task release_channel_reset();
      @(pins.channel);
      #(channel_high_ns / 2.0);
      pins.rst_ch_n = 1'b1;
      note("rst_ch_n released");
    endtask

    task assert_fabric_reset(int cycles);
      @(pins.fabric);
      pins.rst_fab_n <= 1'b0;
      bus.idle();
      wait_fabric(cycles);
      note("rst_fab_n pulsed");
    endtask

    // Check every configuration register against its reset value
    task check_reset_values(string what);
      bus.read_expect(IRQ_ENABLE_ADDRESS, 32'h0, what);
      bus.read_expect(SECTOR_GROUPS_ADDRESS, 32'd9216, what);
      bus.read_expect(PASSES_ADDRESS, 32'd2, what);
      bus.read_expect(TARGET_ADDRESS, 32'h08101008, what);
      bus.read_expect(THRESHOLD_LOW_ADDRESS, 32'h08000200, what);
      bus.read_expect(THRESHOLD_HIGH_ADDRESS, 32'h00002000, what);
      bus.read_expect(ERASE_BUDGET_ADDRESS, 32'd1024, what);
      bus.read_expect(MU_SHIFT_ADDRESS, 32'd12, what);
      bus.read_expect(WINDOW_ADDR_ADDRESS, 32'h0, what);
      bus.read_expect(COMMAND_ADDRESS, 32'h0, what);
      bus.read_expect(ID_ADDRESS, 32'h53524400 | 32'(lanes), what);
    endtask

    // Case files

    // Load a case, or with job set, a further job of the loaded case
    task load_case(string name, string job);
      string directory;
      hex_words_t settings;
      int errors_before;

      errors_before = error_count;
      directory = $sformatf("tests/cases/lanes%0d/%s", lanes, name);
      if (job == "")
        capture_words = read_hex({directory, "/capture.hex"});
      else
        directory = {directory, "/", job};
      settings = read_hex({directory, "/config.hex"});
      expected_beats = read_hex({directory, "/beats.hex"});
      expected_gains = read_hex({directory, "/gains.hex"});
      expected_map = read_hex({directory, "/map.hex"});
      expected_remap = read_hex({directory, "/remap.hex"});
      if (settings.size() != 7)
        fatal($sformatf("%s/config.hex holds %0d values, expected 7", directory, settings.size()));
      for (int i = 0; i < 7; i++)
        case_config[i] = settings[i][31:0];
      case_name = (job == "") ? name : {name, "/", job};
      case_groups = int'(case_config[0]);
      case_passes = int'(case_config[1]);
      case_units = units_of(case_groups);

      // Check the file lengths
      if (capture_words.size() != case_groups)
        fatal($sformatf("%s: capture.hex holds %0d beats, expected %0d", name, capture_words.size(), case_groups));
      if (expected_gains.size() != 64)
        fatal($sformatf("%s: gains.hex holds %0d gains", case_name, expected_gains.size()));
      if (expected_map.size() != 2 * case_units)
        fatal($sformatf("%s: map.hex holds %0d words, expected %0d", case_name, expected_map.size(), 2 * case_units));
      if (expected_remap.size() != case_passes)
        fatal($sformatf("%s: remap.hex holds %0d values, expected %0d", case_name, expected_remap.size(),
                        case_passes));
      if (error_count > errors_before)
        finish_run();
      note($sformatf("case %s: %0d groups, %0d units, %0d passes", case_name, case_groups, case_units, case_passes));
    endtask

    // Write the case's configuration and read it back
    task write_config();
      for (int i = 0; i < 7; i++)
        bus.write(SECTOR_GROUPS_ADDRESS + 12'(4 * i), case_config[i], 1'b0, "configuration");
      for (int i = 0; i < 7; i++)
        bus.read_expect(SECTOR_GROUPS_ADDRESS + 12'(4 * i), case_config[i], "configuration read back");
    endtask

    // Capture

    // Drive one capture beat, or with valid low, random values
    task drive_beat(bit valid, bit sector_start, logic [31:0] word);
      @(pins.channel);
      pins.cap_valid <= valid;
      if (valid) begin
        pins.cap_sector_start <= sector_start;
        pins.cap_sample <= word[27:0];
        pins.cap_dropout <= word[31:28];
      end else begin
        pins.cap_sector_start <= 1'($urandom);
        pins.cap_sample <= 28'($urandom);
        pins.cap_dropout <= 4'($urandom);
      end
    endtask

    task drive_capture_idle();
      drive_beat(1'b0, 1'b0, '0);
    endtask

    // Drive beats of the loaded capture, with random gaps of cap_valid low
    task drive_case_beats(int first, int count, bit sector_start, int gap_percent);
      for (int i = first; i < first + count; i++) begin
        while ($urandom_range(0, 99) < gap_percent)
          drive_beat(1'b0, 1'b0, '0);
        drive_beat(1'b1, sector_start && i == first, capture_words[i][31:0]);
      end
      drive_capture_idle();
    endtask

    task drive_random_beats(int count, bit sector_start);
      for (int i = 0; i < count; i++)
        drive_beat(1'b1, sector_start && i == 0, $urandom);
      drive_capture_idle();
    endtask

    task arm();
      bus.queue(1'b1, COMMAND_ADDRESS, COMMAND_ARM);
      bus.queue(1'b0, STATUS_ADDRESS, '0);
      bus.run();
      if (bus.error[0])
        fatal("ARM got ERROR");
      if ((bus.read_data[1] & STATUS_BUSY) == 0)
        report_error($sformatf("STATUS reads %08h in the transfer after ARM, expected BUSY", bus.read_data[1]));
      wait_status(STATUS_ARMED, STATUS_ARMED, 500.0, "ARM");
    endtask

    task wait_captured();
      wait_event(EVENT_CAPTURED, 2000.0, "capture");
      wait_status(STATUS_BUSY | STATUS_SECTOR_VALID | STATUS_CAPTURING | STATUS_ARMED, STATUS_SECTOR_VALID, 500.0,
                  "sector valid after capture");
      clear_events(EVENT_CAPTURED);
    endtask

    task capture_case(int gap_percent);
      arm();
      note($sformatf("capturing %0d beats of %s", case_groups, case_name));
      drive_case_beats(0, case_groups, 1'b1, gap_percent);
      wait_captured();
      note("sector captured");
    endtask

    // Jobs

    task start_job();
      beat_job_begin(case_groups, lanes, case_passes, expected_beats);
      map_job_begin(case_groups, lanes, case_passes);
      bus.queue(1'b1, COMMAND_ADDRESS, COMMAND_START);
      bus.queue(1'b0, STATUS_ADDRESS, '0);
      bus.run();
      if (bus.error[0])
        fatal("START got ERROR");
      if ((bus.read_data[1] & STATUS_BUSY) == 0)
        report_error($sformatf("STATUS reads %08h in the transfer after START, expected BUSY", bus.read_data[1]));
      note($sformatf("job of %s started", case_name));
    endtask

    function int longest_segment();
      return UNIT_SAMPLES * ((case_units + lanes - 1) / lanes);
    endfunction

    // Give a job its cycles for every pass, times a factor for stalls
    function real job_time_ns(int stall_factor);
      return channel_period_ns * case_passes * (longest_segment() + 1000) * stall_factor + 2000.0;
    endfunction

    task finish_job(int stall_factor);
      logic [31:0] status;

      wait_event(EVENT_JOB_DONE, job_time_ns(stall_factor), "job");
      wait_status(STATUS_BUSY | STATUS_RUNNING, 0, 500.0, "idle after the job");
      if (!beat_job_complete())
        report_error($sformatf("JOB_DONE with pass %0d at %0d of %0d beats", beat_pass, beat_pass_count,
                               beats_per_pass));
      map_job_end(1'b1);
      beat_job_active = 1'b0;

      // Check the status after the job
      read_status(status);
      if ((status & STATUS_SECTOR_VALID) == 0 || ((status & STATUS_PASS) >> 8) != 32'(case_passes - 1))
        report_error($sformatf("STATUS reads %08h after a job of %0d passes", status, case_passes));
      clear_events(EVENT_JOB_DONE);
      note($sformatf("job of %s done, %0d beats and %0d map writes checked", case_name,
                     case_passes * beats_per_pass, map_write_total));
    endtask

    task read_pass_cycles(output int pass_cycles);
      logic [31:0] value;

      bus.read(PASS_CYCLES_ADDRESS, value);
      pass_cycles = int'(value[15:0]);
      if (value[31:16] != 0 || pass_cycles < longest_segment())
        report_error($sformatf("PASS_CYCLES reads %08h, less than the longest segment of %0d samples", value,
                               longest_segment()));
    endtask

    // Compare what the registers and window show after a job with the model
    task check_job_results(int map_stride);
      int pass_cycles;

      read_pass_cycles(pass_cycles);
      bus.read_expect(REMAP_ADDRESS, expected_remap[case_passes - 1][31:0], "REMAP after the job");
      check_gains(expected_gains, case_name);
      check_map(expected_map, map_stride, case_name);
    endtask

    task wait_beats(int count);
      real start;

      start = $realtime;
      while (beat_total < count) begin
        @(pins.channel);
        if ($realtime - start > 20000.0)
          fatal($sformatf("waiting for %0d beats, %0d sent", count, beat_total));
      end
    endtask

    // Tests

    // The pass time is measured on the ports as the channel cycles from the
    // first beat of pass 0 to the first beat of pass 1, with llr_ready high.
    // The last pass has no next first beat, so PASS_CYCLES, the design's own
    // count of its longest pass, is read too, and the larger is reported.
    task test_workload();
      int measured;
      int register_cycles;
      int pass_cycles;
      int limit;

      load_case("workload", "");
      write_config();
      capture_case(0);
      start_job();
      finish_job(1);

      measured = int'(beat_first_cycle[1] - beat_first_cycle[0]);
      read_pass_cycles(register_cycles);
      pass_cycles = (measured > register_cycles) ? measured : register_cycles;
      limit = 36864 / lanes + 200;
      note($sformatf("pass cycles: %0d between first beats, %0d in PASS_CYCLES, limit %0d", measured,
                     register_cycles, limit));
      $display("FIGURE pass_cycles %0d", pass_cycles);
      $display("FIGURE lanes %0d", lanes);
      if (pass_cycles > limit)
        report_error($sformatf("a pass takes %0d cycles, over the limit of %0d", pass_cycles, limit));

      bus.read_expect(REMAP_ADDRESS, expected_remap[case_passes - 1][31:0], "REMAP after the job");
      check_gains(expected_gains, case_name);
      check_map(expected_map, 1, case_name);
    endtask

    task test_backpressure();
      load_case("backpressure", "");
      write_config();
      capture_case(0);
      pins.ready_mode = 2;
      start_job();
      finish_job(6);
      pins.ready_mode = 0;
      check_job_results(1);
    endtask

    // Check after capture that the gains and remap table are reset
    task short_case(string name, int gap_percent, bit check_reset, int map_stride);
      load_case(name, "");
      write_config();
      capture_case(gap_percent);
      if (check_reset) begin
        check_unit_gains({name, " after capture"});
        bus.read_expect(REMAP_ADDRESS, 32'hE4, "REMAP after capture");
      end
      start_job();
      finish_job(1);
      check_job_results(map_stride);
    endtask

    task test_short();
      short_case("short_a", 0, 1'b0, 1);
      short_case("short_b", 20, 1'b1, 1);
      short_case("short_c", 0, 1'b0, 1);
      short_case("short_d", 20, 1'b0, 1);
      short_case("short_e", 0, 1'b1, 1);
      short_case("short_f", 20, 1'b0, 7);
    endtask

    task test_eight();
      load_case("eight", "");
      write_config();
      capture_case(0);
      start_job();
      finish_job(1);
      check_job_results(1);
    endtask

    // The budget acts in the very next pass, so REMAP is read during pass 1
    task test_budget();
      logic [31:0] remap;

      load_case("budget", "");
      write_config();
      capture_case(0);
      start_job();
      while (beat_first_cycle[1] < 0)
        @(pins.channel);
      wait_fabric(40);
      bus.read(REMAP_ADDRESS, remap);
      if (beat_pass != 1)
        report_error("pass 1 ended before REMAP was read");
      if (remap !== expected_remap[0][31:0])
        report_error($sformatf("REMAP reads %02h in pass 1, expected %02h", remap, expected_remap[0][7:0]));
      else
        note($sformatf("REMAP in pass 1 is %02h", remap));
      finish_job(1);
      check_job_results(1);

      // Run a further job on the same sector
      load_case("budget", "job2");
      write_config();
      start_job();
      finish_job(1);
      check_job_results(1);
    endtask

    task test_reset_ch();
      // Reset the channel in mid-replay
      load_case("reset_after", "");
      write_config();
      capture_case(0);
      start_job();
      wait_beats(6);

      // Hold a beat on the stream, so that the reset must drop llr_valid
      pins.ready_mode = 1;
      wait_channel(2);
      while (pins.channel.llr_valid !== 1'b1)
        @(pins.channel);
      beat_limit = beat_total;
      note("beat held with llr_ready low");
      assert_channel_reset();
      wait_fabric(12);

      // Check the fabric side while the channel is in reset
      check_status(STATUS_CORE_READY, 0, "in channel reset");
      command(COMMAND_ARM, 1'b1, "ARM in channel reset");
      command(COMMAND_START, 1'b1, "START in channel reset");
      command(COMMAND_ABORT, 1'b1, "ABORT in channel reset");
      bus.write(WINDOW_ADDR_ADDRESS, 32'h0, 1'b1, "window write in channel reset");
      bus.write(ERASE_BUDGET_ADDRESS, case_config[5], 1'b0, "configuration write in channel reset");
      for (int i = 0; i < 7; i++)
        bus.read_expect(SECTOR_GROUPS_ADDRESS + 12'(4 * i), case_config[i], "configuration kept in channel reset");
      bus.read_expect(ID_ADDRESS, 32'h53524400 | 32'(lanes), "ID in channel reset");
      drive_random_beats(10, 1'b1);

      // Present sector starts on the edges around the reset's release
      @(pins.channel);
      pins.cap_valid <= 1'b1;
      pins.cap_sector_start <= 1'b1;
      #(channel_high_ns / 2.0);
      pins.rst_ch_n = 1'b1;
      note("rst_ch_n released with sector starts on the next edges");
      wait_channel(4);
      drive_capture_idle();
      pins.ready_mode = 0;

      // Check that the core comes back empty
      wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 1000.0, "core ready after channel reset");
      wait_fabric(20);
      check_status(STATUS_BUSY | STATUS_ARMED | STATUS_CAPTURING | STATUS_SECTOR_VALID | STATUS_RUNNING, 0,
                   "after channel reset in mid-replay");
      check_events(EVENT_JOB_DONE | EVENT_CAPTURED | EVENT_OVERRUN, 0, "after channel reset in mid-replay");
      bus.read_expect(REMAP_ADDRESS, 32'hE4, "REMAP after channel reset");
      command(COMMAND_START, 1'b1, "START with the sector lost in channel reset");
      map_job_end(1'b0);
      beat_job_active = 1'b0;
      check_unit_gains("gains after channel reset");

      // Reset the channel in mid-capture
      arm();
      drive_case_beats(0, 40, 1'b1, 0);
      fork
        drive_case_beats(40, case_groups - 40, 1'b0, 0);
        begin
          wait_channel(10);
          assert_channel_reset();
          wait_channel(30);
          release_channel_reset();
        end
      join
      wait_status(STATUS_CORE_READY, STATUS_CORE_READY, 1000.0, "core ready after channel reset");
      wait_fabric(20);
      check_status(STATUS_BUSY | STATUS_ARMED | STATUS_CAPTURING | STATUS_SECTOR_VALID, 0,
                   "after channel reset in mid-capture");
      check_events(EVENT_CAPTURED, 0, "after channel reset in mid-capture");

      // Capture and replay again
      capture_case(0);
      start_job();
      finish_job(1);
      check_job_results(1);
    endtask

    task test_reset_fab();
      // Reset the fabric in mid-replay with a beat held
      load_case("reset_after", "");
      write_config();
      capture_case(0);
      start_job();
      wait_beats(6);
      pins.ready_mode = 1;
      wait_channel(3);
      @(pins.channel);
      while (pins.channel.llr_valid !== 1'b1)
        @(pins.channel);
      wait_channel(20);
      assert_fabric_reset(3);

      // Send START and ARM in the first cycles after the reset
      bus.queue(1'b1, COMMAND_ADDRESS, COMMAND_START);
      bus.queue(1'b1, COMMAND_ADDRESS, COMMAND_ARM);
      bus.queue(1'b0, STATUS_ADDRESS, '0);
      bus.run(1'b1);
      beat_limit = beat_total + 1;
      if (!bus.error[0])
        report_error("START in the first cycle after the fabric reset got OKAY with a beat held");
      if (!bus.error[1])
        report_error("ARM after the fabric reset got OKAY with a beat held");
      if ((bus.read_data[2] & (STATUS_BUSY | STATUS_CORE_READY)) != (STATUS_BUSY | STATUS_CORE_READY))
        report_error($sformatf("STATUS reads %08h after the fabric reset with a beat held, expected BUSY and CORE_READY",
                               bus.read_data[2]));
      check_reset_values("after the fabric reset");
      check_events(EVENT_JOB_DONE | EVENT_CAPTURED | EVENT_OVERRUN, 0, "after the fabric reset");

      // Hold the beat, then let it move
      wait_channel(300);
      @(pins.channel);
      if (pins.channel.llr_valid !== 1'b1)
        report_error("the presented beat was dropped by the fabric reset");
      check_status(STATUS_BUSY, STATUS_BUSY, "while the held beat waits");
      pins.ready_mode = 0;
      wait_status(STATUS_BUSY, 0, 1000.0, "drain after the fabric reset");
      wait_channel(100);
      if (beat_total != beat_limit)
        report_error($sformatf("%0d beats moved after the fabric reset, expected 1", beat_total - beat_limit + 1));
      check_status(STATUS_SECTOR_VALID | STATUS_RUNNING | STATUS_ARMED, 0, "after the drain");
      command(COMMAND_START, 1'b1, "START after the abort");
      map_job_end(1'b0);
      beat_job_active = 1'b0;

      // Capture and replay again
      write_config();
      capture_case(0);
      start_job();
      finish_job(1);
      check_job_results(1);

      // Write, then read back, in the first cycles after a fabric reset
      assert_fabric_reset(2);
      bus.queue(1'b1, SECTOR_GROUPS_ADDRESS, 32'h123);
      bus.queue(1'b0, SECTOR_GROUPS_ADDRESS, '0);
      bus.queue(1'b0, STATUS_ADDRESS, '0);
      bus.run(1'b1);
      if (bus.error[0] || bus.error[1] || bus.read_data[1] != 32'h123)
        report_error($sformatf("write in the first cycle after the fabric reset: %s, then %s reading %08h",
                               bus.response_name(bus.error[0]), bus.response_name(bus.error[1]), bus.read_data[1]));
      if ((bus.read_data[2] & STATUS_CORE_READY) != STATUS_CORE_READY)
        report_error($sformatf("STATUS reads %08h after an idle fabric reset", bus.read_data[2]));
      wait_status(STATUS_BUSY, 0, 20 * fabric_period_ns, "BUSY after an idle fabric reset");
      check_idle_reset_busy();
      check_arm_after_reset();

      // Read in the first cycle after a fabric reset
      bus.write(PASSES_ADDRESS, 32'd5, 1'b0, "PASSES before the fabric reset");
      assert_fabric_reset(2);
      bus.queue(1'b0, PASSES_ADDRESS, '0);
      bus.run(1'b1);
      if (bus.error[0] || bus.read_data[0] != 32'd2)
        report_error($sformatf("read in the first cycle after the fabric reset: %s, PASSES %08h",
                               bus.response_name(bus.error[0]), bus.read_data[0]));
      check_reset_values("after an idle fabric reset");
    endtask

    // Read STATUS in every cycle after an idle fabric reset, from the first
    // cycle on, and check that BUSY falls within 20 cycles and stays low.
    task check_idle_reset_busy();
      int last_busy;
      int longest;

      longest = 0;
      for (int trial = 0; trial < 21; trial++) begin
        check_idle_reset_busy_once(trial, last_busy);
        if (last_busy > longest)
          longest = last_busy;
      end
      note($sformatf("BUSY high until cycle %0d at the latest after an idle fabric reset, limit 20", longest));
    endtask

    // Count each read in its data phase, whose STATUS it returns. Read i has
    // its address phase in cycle i + 1 after the reset and its data phase in
    // cycle i + 2. Counted by address phase, the check would let BUSY last
    // 21 cycles.
    task check_idle_reset_busy_once(int trial, output int last_busy);
      int first_idle;

      // Shift the reset against the channel clock from trial to trial
      repeat (trial) @(posedge pins.clk_ch);
      assert_fabric_reset(2);
      for (int i = 0; i < 30; i++)
        bus.queue(1'b0, STATUS_ADDRESS, '0);
      bus.run(1'b1);
      last_busy = 0;
      first_idle = 0;
      for (int i = 0; i < 30; i++) begin
        if (bus.error[i] || (bus.read_data[i] & STATUS_CORE_READY) == 0)
          report_error($sformatf("STATUS read %0d after an idle fabric reset: %s, %08h", i,
                                 bus.response_name(bus.error[i]), bus.read_data[i]));
        if ((bus.read_data[i] & STATUS_BUSY) != 0)
          last_busy = i + 2;
        else if (first_idle == 0)
          first_idle = i + 2;
      end
      if (first_idle > 0 && last_busy > first_idle)
        report_error($sformatf("BUSY low in cycle %0d after an idle fabric reset, then high again in cycle %0d",
                               first_idle, last_busy));
      if (last_busy > 20)
        report_error($sformatf("BUSY high in cycle %0d after an idle fabric reset, limit 20", last_busy));
    endtask

    // Send ARM in each cycle after an idle fabric reset. An ARM that is
    // refused must have no effect, and one that is accepted must arm.
    task check_arm_after_reset();
      string accepted;
      bit refused;

      accepted = "";
      for (int offset = 0; offset <= 20; offset++) begin
        assert_fabric_reset(2);
        for (int i = 0; i < offset; i++)
          bus.queue(1'b0, STATUS_ADDRESS, '0);
        bus.queue(1'b1, COMMAND_ADDRESS, COMMAND_ARM);
        bus.queue(1'b0, STATUS_ADDRESS, '0);
        bus.run(1'b1);
        refused = bus.error[offset];
        if (refused) begin
          wait_status(STATUS_BUSY, 0, 20 * fabric_period_ns, "BUSY after a refused ARM");
          check_status(STATUS_ARMED | STATUS_CAPTURING, 0, $sformatf("ARM refused in cycle %0d", offset + 1));
          check_events(32'hF, 0, $sformatf("ARM refused in cycle %0d", offset + 1));
        end else begin
          // Check that the accepted ARM arms capture, then disarm
          if ((bus.read_data[offset + 1] & STATUS_BUSY) == 0)
            report_error($sformatf("STATUS reads %08h in the transfer after ARM in cycle %0d",
                                   bus.read_data[offset + 1], offset + 1));
          wait_status(STATUS_ARMED, STATUS_ARMED, 500.0, $sformatf("ARM accepted in cycle %0d after a fabric reset",
                                                                   offset + 1));
          command(COMMAND_ABORT, 1'b0, "ABORT while armed");
          wait_event(EVENT_ABORTED, 500.0, "ABORTED after a disarm");
          wait_status(STATUS_BUSY | STATUS_ARMED, 0, 500.0, "disarmed");
          clear_events(EVENT_ABORTED);
        end

        // Record the outcome outside the branch. An update made inside a
        // branch that waits was seen to be lost under Verilator.
        if (!refused)
          accepted = {accepted, $sformatf(" %0d", offset + 1)};
      end
      note({"ARM accepted when sent in cycles", accepted, " after an idle fabric reset"});
    endtask

    // Check that a register keeps only its own bits
    task check_register_bits(logic [11:0] address, logic [31:0] mask, logic [31:0] reset_value);
      bus.write(address, 32'hFFFF_FFFF, 1'b0, "all ones");
      bus.read_expect(address, mask, "unused bits");
      bus.write(address, 32'h0, 1'b0, "all zeros");
      bus.read_expect(address, 32'h0, "all zeros");
      bus.write(address, reset_value, 1'b0, "reset value");
    endtask

    // Check that a transfer had no effect on IRQ_ENABLE
    task check_untouched(string what);
      bus.read_expect(IRQ_ENABLE_ADDRESS, 32'h0, what);
    endtask

    task check_bus_errors();
      bus_request_t request;
      logic [11:0] read_only[6];
      logic [11:0] unmapped[6];

      // Check transfers of the wrong size
      note("AHB error responses");
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        request = bus.transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'hF);
        request.size = 3'(size);
        bus.requests.push_back(request);
        request = bus.transfer(1'b0, ID_ADDRESS, '0);
        request.size = 3'(size);
        bus.requests.push_back(request);
        bus.run();
        if (!bus.error[0] || !bus.error[1])
          report_error($sformatf("transfers of size %0d got %s and %s, expected ERROR", size,
                                 bus.response_name(bus.error[0]), bus.response_name(bus.error[1])));
      end
      check_untouched("after writes of the wrong size");

      // Check unaligned addresses
      for (int offset = 1; offset < 4; offset++) begin
        bus.write(IRQ_ENABLE_ADDRESS + 12'(offset), 32'hF, 1'b1, "unaligned write");
        bus.read_error(ID_ADDRESS + 12'(offset), "unaligned read");
      end
      check_untouched("after unaligned writes");

      // Check addresses outside the register table
      unmapped = '{12'h044, 12'h048, 12'h0FC, 12'h100, 12'h810, 12'hFFC};
      for (int i = 0; i < 6; i++) begin
        bus.read_error(unmapped[i], "unmapped read");
        bus.write(unmapped[i], 32'hF, 1'b1, "unmapped write");
      end
      check_untouched("after unmapped writes");

      // Check writes to read-only registers
      read_only = '{ID_ADDRESS, STATUS_ADDRESS, PASS_CYCLES_ADDRESS, REMAP_ADDRESS, WINDOW_DATA0_ADDRESS,
                    WINDOW_DATA1_ADDRESS};
      for (int i = 0; i < 6; i++)
        bus.write(read_only[i], 32'hFFFF_FFFF, 1'b1, "read-only write");
      bus.read_expect(ID_ADDRESS, 32'h53524400 | 32'(lanes), "ID after a write");
      bus.read_expect(REMAP_ADDRESS, 32'hE4, "REMAP after a write");
      bus.read_expect(PASS_CYCLES_ADDRESS, 32'h0, "PASS_CYCLES after a write");

      // Check that a transfer after an ERROR takes effect
      request = bus.transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'hF);
      request.size = 3'd1;
      bus.requests.push_back(request);
      bus.queue(1'b1, IRQ_ENABLE_ADDRESS, 32'h5);
      bus.queue(1'b0, IRQ_ENABLE_ADDRESS, '0);
      bus.run();
      if (!bus.error[0] || bus.error[1] || bus.error[2] || bus.read_data[2] != 32'h5)
        report_error($sformatf("ERROR then write then read: %s %s %s, read %08h", bus.response_name(bus.error[0]),
                               bus.response_name(bus.error[1]), bus.response_name(bus.error[2]), bus.read_data[2]));
      bus.write(IRQ_ENABLE_ADDRESS, 32'h0, 1'b0, "IRQ_ENABLE");

      // Check that idle, busy and unselected transfers do nothing
      request = bus.transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'hF);
      request.trans = 2'b00;
      bus.requests.push_back(request);
      request.trans = 2'b01;
      bus.requests.push_back(request);
      request.trans = 2'b10;
      request.select = 1'b0;
      bus.requests.push_back(request);
      request.address = 12'h001;
      bus.requests.push_back(request);
      bus.run();
      for (int i = 0; i < 4; i++)
        if (bus.error[i])
          report_error($sformatf("idle or unselected transfer %0d got ERROR", i));
      check_untouched("after idle and unselected transfers");

      // Check that a transfer is not taken while another slave stalls
      @(pins.fabric);
      pins.hready_low <= 1'b1;
      bus.present(bus.transfer(1'b1, IRQ_ENABLE_ADDRESS, 32'hF));
      wait_fabric(2);
      bus.idle();
      pins.hready_low <= 1'b0;
      @(pins.fabric);
      check_untouched("after a transfer with HREADY low");
    endtask

    task test_commands();
      logic [33:0] window;

      // Check the registers after power-up
      check_reset_values("after power-up");
      check_status(~STATUS_WINDOW_READY, STATUS_CORE_READY, "after power-up");
      bus.read_expect(EVENTS_ADDRESS, 32'h0, "after power-up");
      bus.read_expect(PASS_CYCLES_ADDRESS, 32'h0, "after power-up");
      bus.read_expect(REMAP_ADDRESS, 32'hE4, "after power-up");
      bus.read_expect(WINDOW_DATA0_ADDRESS, 32'h0, "after power-up");
      bus.read_expect(WINDOW_DATA1_ADDRESS, 32'h0, "after power-up");
      check_irq(1'b0, "after power-up");

      // Check the writable bits of every register
      note("register bits");
      check_register_bits(IRQ_ENABLE_ADDRESS, 32'hF, 32'h0);
      check_register_bits(SECTOR_GROUPS_ADDRESS, 32'h3FFF, 32'd9216);
      check_register_bits(PASSES_ADDRESS, 32'hF, 32'd2);
      check_register_bits(TARGET_ADDRESS, 32'h3F3F3F3F, 32'h08101008);
      check_register_bits(THRESHOLD_LOW_ADDRESS, 32'hFFFFFFFF, 32'h08000200);
      check_register_bits(THRESHOLD_HIGH_ADDRESS, 32'hFFFF, 32'h2000);
      check_register_bits(ERASE_BUDGET_ADDRESS, 32'h3FFF, 32'd1024);
      check_register_bits(MU_SHIFT_ADDRESS, 32'h1F, 32'd12);
      bus.write(WINDOW_ADDR_ADDRESS, 32'hFFFF_FFFF, 1'b0, "window write of all ones");
      bus.read_expect(WINDOW_ADDR_ADDRESS, 32'h13FF, "WINDOW_ADDR bits");
      wait_status(STATUS_WINDOW_READY, STATUS_WINDOW_READY, 1000.0, "window of map word 1023");

      check_bus_errors();

      // Check refused commands
      note("commands");
      bus.read_expect(COMMAND_ADDRESS, 32'h0, "COMMAND");
      for (int bits = 3; bits < 8; bits++) begin
        if (bits == 4)
          continue;
        command(32'(bits), 1'b1, "command with several bits");
      end
      command(32'h0, 1'b0, "command of zero");
      command(COMMAND_START, 1'b1, "START with no sector");
      command(COMMAND_ABORT, 1'b0, "ABORT when idle");
      wait_fabric(40);
      check_status(STATUS_BUSY | STATUS_ARMED, 0, "after refused commands");
      check_events(32'hF, 0, "after refused commands and an idle ABORT");

      // Check ARM against SECTOR_GROUPS
      bus.write(SECTOR_GROUPS_ADDRESS, 32'd0, 1'b0, "SECTOR_GROUPS");
      command(COMMAND_ARM, 1'b1, "ARM with SECTOR_GROUPS 0");
      bus.write(SECTOR_GROUPS_ADDRESS, 32'd9217, 1'b0, "SECTOR_GROUPS");
      command(COMMAND_ARM, 1'b1, "ARM with SECTOR_GROUPS 9217");
      bus.write(SECTOR_GROUPS_ADDRESS, 32'h3FFF, 1'b0, "SECTOR_GROUPS");
      command(COMMAND_ARM, 1'b1, "ARM with SECTOR_GROUPS 16383");
      bus.write(SECTOR_GROUPS_ADDRESS, 32'h4000 | 32'd18, 1'b0, "SECTOR_GROUPS");
      bus.read_expect(SECTOR_GROUPS_ADDRESS, 32'd18, "SECTOR_GROUPS bit 14 ignored");
      check_status(STATUS_BUSY | STATUS_ARMED, 0, "after refused ARM");

      // Check commands while armed, then ABORT
      arm();
      command(COMMAND_ARM, 1'b1, "ARM while armed");
      command(COMMAND_START, 1'b1, "START while armed");
      bus.write(WINDOW_ADDR_ADDRESS, 32'h0, 1'b1, "window write while armed");
      command(COMMAND_ABORT, 1'b0, "ABORT while armed");
      wait_status(STATUS_BUSY | STATUS_ARMED, 0, 500.0, "disarm");
      wait_event(EVENT_ABORTED, 500.0, "ABORTED after a disarm");

      // Check irq against IRQ_ENABLE and the RW1C clear
      note("events and irq");
      check_irq(1'b0, "with IRQ_ENABLE 0");
      bus.write(IRQ_ENABLE_ADDRESS, 32'h7, 1'b0, "IRQ_ENABLE");
      check_irq(1'b0, "with ABORTED set and its enable clear");
      bus.write(IRQ_ENABLE_ADDRESS, 32'h8, 1'b0, "IRQ_ENABLE");
      check_irq(1'b1, "with ABORTED and its enable set");
      bus.write(EVENTS_ADDRESS, 32'h7, 1'b0, "RW1C of other events");
      check_events(32'hF, EVENT_ABORTED, "after a clear of other events");
      bus.write(EVENTS_ADDRESS, 32'h0, 1'b0, "RW1C of zero");
      check_events(32'hF, EVENT_ABORTED, "after a write of zero");
      bus.write(EVENTS_ADDRESS, EVENT_ABORTED, 1'b0, "RW1C of ABORTED");
      check_events(32'hF, 0, "after a clear of ABORTED");
      check_irq(1'b0, "after its event was cleared");

      // Capture a sector and check CAPTURED against irq
      load_case("short_b", "");
      write_config();
      bus.write(IRQ_ENABLE_ADDRESS, 32'h2, 1'b0, "IRQ_ENABLE");
      arm();
      drive_case_beats(0, case_groups, 1'b1, 0);
      wait_event(EVENT_CAPTURED, 2000.0, "capture");
      check_irq(1'b1, "with CAPTURED and its enable set");
      clear_events(EVENT_CAPTURED);
      check_irq(1'b0, "after CAPTURED was cleared");
      bus.write(IRQ_ENABLE_ADDRESS, 32'h1, 1'b0, "IRQ_ENABLE");
      check_status(STATUS_SECTOR_VALID | STATUS_BUSY, STATUS_SECTOR_VALID, "after capture");

      // Check START against PASSES
      bus.write(PASSES_ADDRESS, 32'd0, 1'b0, "PASSES");
      command(COMMAND_START, 1'b1, "START with PASSES 0");
      bus.write(PASSES_ADDRESS, 32'd9, 1'b0, "PASSES");
      command(COMMAND_START, 1'b1, "START with PASSES 9");
      bus.write(PASSES_ADDRESS, 32'd15, 1'b0, "PASSES");
      command(COMMAND_START, 1'b1, "START with PASSES 15");
      bus.write(PASSES_ADDRESS, 32'h10 | case_config[1], 1'b0, "PASSES");
      bus.read_expect(PASSES_ADDRESS, case_config[1], "PASSES bit 4 ignored");
      check_status(STATUS_BUSY | STATUS_RUNNING, 0, "after refused START");

      // Check commands and the window during a job held by llr_ready
      pins.ready_mode = 1;
      start_job();
      wait_status(STATUS_RUNNING, STATUS_RUNNING, 500.0, "job running");
      command(COMMAND_START, 1'b1, "START during a job");
      command(COMMAND_ARM, 1'b1, "ARM during a job");
      bus.write(WINDOW_ADDR_ADDRESS, 32'h0, 1'b1, "gain window write during a job");
      bus.write(WINDOW_ADDR_ADDRESS, 32'h1000, 1'b1, "map window write during a job");
      bus.read_expect(WINDOW_ADDR_ADDRESS, 32'h13FF, "WINDOW_ADDR after refused writes");
      bus.write(PASSES_ADDRESS, 32'd1, 1'b0, "PASSES during a job");
      bus.read_expect(PASSES_ADDRESS, 32'd1, "PASSES during a job");
      check_status(STATUS_BUSY | STATUS_RUNNING, STATUS_BUSY | STATUS_RUNNING, "job held by llr_ready");
      check_irq(1'b0, "during a job");
      pins.ready_mode = 0;
      wait_event(EVENT_JOB_DONE, job_time_ns(1), "job");
      check_irq(1'b1, "after JOB_DONE with its enable set");
      finish_job(1);
      bus.write(IRQ_ENABLE_ADDRESS, 32'h0, 1'b0, "IRQ_ENABLE");

      // Check the window limits
      note("window");
      bus.write(WINDOW_ADDR_ADDRESS, 32'd64, 1'b1, "gain window index 64");
      bus.read_expect(WINDOW_ADDR_ADDRESS, 32'h13FF, "WINDOW_ADDR after a refused index");
      window_read(1'b1, 1023, window);
      window_read(1'b0, 63, window);
      if (window[9:0] !== expected_gains[63][9:0])
        report_error($sformatf("gain 63 reads %0d, expected %0d", window[9:0], expected_gains[63][9:0]));
      window_overtake(32'h1001, 32'd63, expected_map[1][33:0], 34'(expected_gains[63][9:0]));
      window_overtake(32'd5, 32'h1000, 34'(expected_gains[5][9:0]), expected_map[0][33:0]);
      check_job_results(1);
      bus.write(PASSES_ADDRESS, 32'd2, 1'b0, "PASSES");
    endtask

    task test_capture();
      // Check that beats are ignored while capture is not armed
      load_case("short_e", "");
      write_config();
      note("beats while not armed");
      drive_random_beats(50, 1'b1);
      drive_random_beats(20, 1'b1);
      wait_fabric(20);
      check_status(STATUS_BUSY | STATUS_ARMED | STATUS_CAPTURING | STATUS_SECTOR_VALID, 0, "after beats not armed");
      check_events(32'hF, 0, "after beats not armed");

      // Check that a sector start counts only with cap_valid
      arm();
      repeat (30)
        drive_beat(1'b0, 1'b0, '0);
      wait_fabric(10);
      check_status(STATUS_ARMED | STATUS_CAPTURING, STATUS_ARMED, "after sector starts without cap_valid");

      // Restart the capture with a second sector start
      note("capture restarted by a sector start");
      drive_random_beats(200, 1'b1);
      check_status(STATUS_CAPTURING, STATUS_CAPTURING, "capturing");
      drive_case_beats(0, case_groups, 1'b1, 10);
      wait_captured();

      // Drop a sector start during a job
      note("sector start during a job");
      start_job();
      wait_beats(20);
      drive_random_beats(300, 1'b1);
      wait_event(EVENT_OVERRUN, 1000.0, "OVERRUN");
      check_events(EVENT_CAPTURED, 0, "after a sector dropped in a job");
      clear_events(EVENT_OVERRUN);
      finish_job(1);
      check_job_results(1);

      // Abort a capture in progress
      note("ABORT during capture");
      arm();
      fork
        drive_random_beats(1200, 1'b1);
        begin
          wait_channel(150);
          check_status(STATUS_CAPTURING, STATUS_CAPTURING, "capturing before ABORT");
          command(COMMAND_ABORT, 1'b0, "ABORT during capture");
        end
      join
      wait_event(EVENT_ABORTED, 500.0, "ABORTED");
      wait_status(STATUS_BUSY | STATUS_CAPTURING | STATUS_SECTOR_VALID, 0, 500.0, "after ABORT during capture");
      check_events(EVENT_CAPTURED, 0, "after ABORT during capture");
      clear_events(EVENT_ABORTED);
      command(COMMAND_START, 1'b1, "START after an aborted capture");

      // Disarm, then check that a sector is ignored
      note("ABORT while armed");
      arm();
      command(COMMAND_ABORT, 1'b0, "ABORT while armed");
      wait_event(EVENT_ABORTED, 500.0, "ABORTED after a disarm");
      wait_status(STATUS_BUSY | STATUS_ARMED, 0, 500.0, "disarmed");
      clear_events(EVENT_ABORTED);
      drive_case_beats(0, case_groups, 1'b1, 0);
      wait_fabric(20);
      check_status(STATUS_BUSY | STATUS_CAPTURING | STATUS_SECTOR_VALID, 0, "after a sector while disarmed");
      check_events(32'hF, 0, "after a sector while disarmed");

      // Capture with gaps and replay
      note("capture with gaps and replay");
      capture_case(30);
      start_job();
      finish_job(1);
      check_job_results(1);
    endtask

    task test_abort_end();
      logic [31:0] events;
      logic [31:0] status;
      int groups;
      int captured_alone;
      int aborted_alone;

      // Sweep an ABORT across the last beats of a capture, one channel cycle a trial
      // An ABORT that reaches the core as a capture ends must fit one order of the
      // two: ABORTED with the capture stopped, or CAPTURED with the capture
      // complete. The sector is invalid either way.
      captured_alone = 0;
      aborted_alone = 0;
      for (int trial = 0; trial < 96; trial++) begin
        groups = 18 * (2 + trial % 2) - (trial / 2) % 9 - ((trial % 4 < 2) ? 0 : 9);
        bus.write(SECTOR_GROUPS_ADDRESS, 32'(groups), 1'b0, "SECTOR_GROUPS");
        arm();
        fork
          drive_random_beats(groups, 1'b1);
          begin
            wait_channel(groups - 20 + trial % 16);
            command(COMMAND_ABORT, 1'b0, "ABORT at the end of a capture");
          end
        join
        wait_status(STATUS_BUSY, 0, 1000.0, "idle after the ABORT");
        wait_fabric(10);
        bus.read(EVENTS_ADDRESS, events);
        read_status(status);
        if ((events & (EVENT_CAPTURED | EVENT_ABORTED)) == EVENT_CAPTURED)
          captured_alone++;
        else if ((events & (EVENT_CAPTURED | EVENT_ABORTED)) == EVENT_ABORTED)
          aborted_alone++;
        else
          report_error($sformatf("ABORT at the end of a capture of %0d groups: EVENTS %08h, %s", groups, events,
                                 "expected one of CAPTURED and ABORTED"));
        if ((status & STATUS_SECTOR_VALID) != 0)
          report_error($sformatf("ABORT at the end of a capture of %0d groups: STATUS %08h, sector still valid", groups,
                                 status));
        clear_events(32'hF);
      end
      note($sformatf("ABORT at a capture's end: %0d captured, %0d aborted", captured_alone, aborted_alone));
      if (captured_alone == 0 || aborted_alone == 0)
        report_error("the sweep did not reach both sides of the capture's end");
    endtask

    task run();
      note($sformatf("test %s", test_name));
      power_up();
      case (test_name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "short": test_short();
        "eight": test_eight();
        "budget": test_budget();
        "reset_ch": test_reset_ch();
        "reset_fab": test_reset_fab();
        "commands": test_commands();
        "capture": test_capture();
        "abort_end": test_abort_end();
        default: report_error($sformatf("unknown test %s", test_name));
      endcase

      // Check that the stream stays quiet
      wait_channel(50);
      finish_run();
    endtask
  endclass

endpackage
