// Detector testbench

module srd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import srd_tb_pkg::*;
  import srd_tb_env_pkg::*;

  srd_tb_if pins ();

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic channel_reset_n = 1'b0;

  // Pins as the design sees them
  // The classes write the interface, and the design reads copies that the
  // clock processes below take 1 ps before each rising edge of the clock that
  // samples them. Verilator does not wake the design's combinational logic on
  // a class write to an interface signal: on a synthesized netlist, whose
  // address decode is gates outside the registers, a decode kept a value that
  // the address on its pins no longer had, and register writes answered ERROR.
  // Every value that was on a pin just before an edge is on its copy at that
  // edge, so each transfer keeps its timing against the clocks.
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
  logic hready_low_pin = 1'b0;
  logic ahb_hready_pin;

  task automatic copy_fabric_pins();
    rst_fab_pin = pins.rst_fab_n;
    ahb_hsel_pin = pins.ahb_hsel;
    ahb_haddr_pin = pins.ahb_haddr;
    ahb_htrans_pin = pins.ahb_htrans;
    ahb_hwrite_pin = pins.ahb_hwrite;
    ahb_hsize_pin = pins.ahb_hsize;
    ahb_hwdata_pin = pins.ahb_hwdata;
    hready_low_pin = pins.hready_low;
  endtask

  task automatic copy_channel_pins();
    cap_valid_pin = pins.cap_valid;
    cap_sector_start_pin = pins.cap_sector_start;
    cap_sample_pin = pins.cap_sample;
    cap_dropout_pin = pins.cap_dropout;
    llr_ready_pin = pins.llr_ready;
  endtask

  // The other slave's wait state, from the copy
  assign ahb_hready_pin = pins.ahb_hreadyout && !hready_low_pin;

  srd dut (
    .clk_ch(pins.clk_ch),
    .clk_fab(pins.clk_fab),
    .rst_ch_n(channel_reset_n),
    .rst_fab_n(rst_fab_pin),
    .cap_valid(cap_valid_pin),
    .cap_sector_start(cap_sector_start_pin),
    .cap_sample(cap_sample_pin),
    .cap_dropout(cap_dropout_pin),
    .scan_in(scan_in),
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
    .ahb_hready(ahb_hready_pin),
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

  // Copy the channel reset to the pin at each falling edge of clk_ch. A
  // class write to an interface signal does not wake an asynchronous reset
  // in the design under Verilator, so the assertion would otherwise reach
  // a netlist's reset flops only at the next clock edge.
  always @(negedge pins.clk_ch)
    channel_reset_n = pins.rst_ch_n;

  // Toggle the scan inputs while scan is off
  always @(posedge pins.clk_ch)
    scan_in <= 16'($urandom);

  // LLR ready

  int ready_stretch = 0;

  // Hold llr_ready low for long random stretches, sometimes toggling fast
  always @(posedge pins.clk_ch) begin
    case (pins.ready_mode)
      0:
        pins.llr_ready <= 1'b1;
      1:
        pins.llr_ready <= 1'b0;
      default: begin
        if (ready_stretch > 0) begin
          ready_stretch <= ready_stretch - 1;
        end else if (pins.llr_ready) begin
          pins.llr_ready <= 1'b0;
          ready_stretch <= ($urandom_range(0, 1) == 1) ? $urandom_range(0, 6) : $urandom_range(40, 900);
        end else begin
          pins.llr_ready <= 1'b1;
          ready_stretch <= ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(1, 250);
        end
      end
    endcase
  end

  // Run control

  real watchdog_ns = 100000.0;
  environment tests;

  always @(posedge pins.clk_fab)
    if (error_count >= 10 && !run_finished) begin
      note("stopping after ten errors");
      finish_run();
    end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (test_name == "workload" || test_name == "backpressure" || test_name == "short" || test_name == "eight")
      watchdog_ns = 200000.0;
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
