//==============================================================================
// hydraulic_engine_tb.sv : self-checking top-level testbench
//==============================================================================

`timescale 1ns / 1ps

module hydraulic_engine_tb;

  //============================================================================
  // Constants
  //============================================================================

  localparam logic [31:0] ID_VALUE         = 32'h4352_4801;
  localparam logic [31:0] CASE_MAGIC       = 32'h4341_5345;
  localparam int          CASE_WORDS       = 1 << 18;
  localparam int          FRAME_WORDS      = 10;
  localparam int          FRAME_LIMIT      = 80;
  localparam int          FRAME_LATENCY    = 83;
  localparam int          SUBSTEP_LIMIT    = 40;
  localparam real         PCLK_PERIOD      = 20.0;
  localparam real         RESET_MINIMUM    = 160.0;
  localparam real         HOLD_WINDOW      = 130.0;
  localparam int          APB_WAIT_LIMIT   = 200;
  localparam int          MEMORY_WORDS     = 2816;

  // address classes
  localparam int UNMAPPED    = 0;
  localparam int ID          = 1;
  localparam int CONTROL     = 2;
  localparam int STATUS      = 3;
  localparam int FRAME_COUNT = 4;
  localparam int LOOP_CYCLES = 5;
  localparam int PARAMETER   = 6;
  localparam int PRESSURE    = 7;
  localparam int MEMORY      = 8;

  // register addresses
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_FRAME_COUNT   = 16'h000C;
  localparam logic [15:0] ADDR_LOOP_CYCLES   = 16'h0010;
  localparam logic [15:0] ADDR_NODES         = 16'h0040;
  localparam logic [15:0] ADDR_P_FLOOR       = 16'h0044;
  localparam logic [15:0] ADDR_SENSOR_GAIN   = 16'h0048;
  localparam logic [15:0] ADDR_SENSOR_OFFSET = 16'h004C;
  localparam logic [15:0] ADDR_NEEDLE_NODES  = 16'h0080;
  localparam logic [15:0] ADDR_ORIFICE       = 16'h0100;
  localparam logic [15:0] ADDR_VOLUME        = 16'h0300;
  localparam logic [15:0] ADDR_BOUNDARY      = 16'h0400;
  localparam logic [15:0] ADDR_PRESSURE      = 16'h0500;
  localparam logic [15:0] ADDR_BULK_EVEN     = 16'h1000;
  localparam logic [15:0] ADDR_AREA          = 16'h3000;
  localparam logic [15:0] ADDR_AREA_1        = 16'h3400;
  localparam logic [15:0] ADDR_CAM           = 16'h3800;

  // STATUS fields
  localparam logic [31:0] STATUS_IDLE   = 32'h0000_0001;
  localparam logic [31:0] STATUS_BUSY   = 32'h0000_0002;
  localparam logic [31:0] STATUS_FLOOR  = 32'h0000_0400;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_1F00;

  // crank drive modes
  localparam int DRIVE_OFF     = 0;
  localparam int DRIVE_HELD    = 1;
  localparam int DRIVE_GAPS    = 2;
  localparam int DRIVE_RANDOM  = 3;
  localparam int DRIVE_GARBAGE = 4;

  // reset kinds
  localparam int RESET_BOTH = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_APB  = 2;

  //============================================================================
  // Ports
  //============================================================================

  logic        clk;
  logic        rst_n;
  logic        crank_valid;
  wire         crank_ready;
  logic [15:0] crank_angle;
  logic [3:0]  crank_injector;
  logic [11:0] crank_metering;
  wire         combustion_valid;
  wire  [23:0] combustion_rate_0;
  wire  [23:0] combustion_rate_1;
  wire  [23:0] combustion_rate_2;
  wire  [23:0] combustion_rate_3;
  wire  [23:0] combustion_rail_pressure;
  wire  [15:0] combustion_lift_0;
  wire  [15:0] combustion_lift_1;
  wire  [15:0] combustion_lift_2;
  wire  [15:0] combustion_lift_3;
  wire  [7:0]  combustion_event;
  wire  [15:0] sensor_pressure;
  logic        pclk;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [2:0]  pprot;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  hydraulic_engine dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .crank_valid              (crank_valid),
    .crank_ready              (crank_ready),
    .crank_angle              (crank_angle),
    .crank_injector           (crank_injector),
    .crank_metering           (crank_metering),
    .combustion_valid         (combustion_valid),
    .combustion_rate_0        (combustion_rate_0),
    .combustion_rate_1        (combustion_rate_1),
    .combustion_rate_2        (combustion_rate_2),
    .combustion_rate_3        (combustion_rate_3),
    .combustion_rail_pressure (combustion_rail_pressure),
    .combustion_lift_0        (combustion_lift_0),
    .combustion_lift_1        (combustion_lift_1),
    .combustion_lift_2        (combustion_lift_2),
    .combustion_lift_3        (combustion_lift_3),
    .combustion_event         (combustion_event),
    .sensor_pressure          (sensor_pressure),
    .pclk                     (pclk),
    .presetn                  (presetn),
    .psel                     (psel),
    .penable                  (penable),
    .pwrite                   (pwrite),
    .paddr                    (paddr),
    .pwdata                   (pwdata),
    .pstrb                    (pstrb),
    .pprot                    (pprot),
    .prdata                   (prdata),
    .pready                   (pready),
    .pslverr                  (pslverr),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out)
  );

  wire [207:0] east_outputs = {combustion_rate_0, combustion_rate_1, combustion_rate_2, combustion_rate_3,
                               combustion_rail_pressure,
                               combustion_lift_0, combustion_lift_1, combustion_lift_2, combustion_lift_3,
                               combustion_event, sensor_pressure};

  //============================================================================
  // Run settings
  //============================================================================

  string       test_name;
  string       case_path;
  int unsigned seed;
  real         clk_period;
  real         pclk_phase;
  int          frame_request;
  real         watchdog_ns;

  logic [31:0] rng;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [3:0] random_strobe();
    logic [3:0] strobe;
    strobe = 4'(random32());
    if (strobe == 4'h0)
      strobe = 4'h1 << random_below(4);
    return strobe;
  endfunction

  //============================================================================
  // Failure reporting
  //============================================================================

  longint cycle_count;
  string  step;
  int     failures;
  int     failure_limit;

  // a diagnostic run may go on past the first failure (+max_failures)
  task automatic fail(input string message);
    failures++;
    if (step != "")
      $display("during %s", step);
    $display("BENCH FAIL %s (time %0.3f ns, clk cycle %0d)", message, $realtime, cycle_count);
    if (failures >= failure_limit)
      $fatal(1, "%s", message);
    $error("%s", message);
  endtask

  //============================================================================
  // Case file
  //============================================================================

  logic [31:0] case_data [0:CASE_WORDS-1];
  int          case_writes;
  int          case_frames;
  int          frame_base;
  int          pressure_base;
  logic [31:0] case_sticky;

  // The buffer is cleared first, because $readmemh leaves the words past the
  // end of a short file as the previous case of the run wrote them.
  task automatic read_case();
    for (int word = 0; word < CASE_WORDS; word++)
      case_data[word] = 'x;
    $readmemh(case_path, case_data);
    if (case_data[0] !== CASE_MAGIC)
      fail($sformatf("case file %s missing or without its magic word", case_path));
    case_writes   = int'(case_data[1]);
    case_frames   = int'(case_data[2]);
    case_sticky   = case_data[3] & STATUS_STICKY;
    frame_base    = 4 + 2 * case_writes;
    pressure_base = frame_base + FRAME_WORDS * case_frames;
    if (case_frames < 1 || pressure_base + 10 > CASE_WORDS)
      fail($sformatf("case file %s has %0d writes and %0d frames, beyond the bench", case_path, case_writes,
                     case_frames));
    for (int word = 0; word < 10; word++)
      if ($isunknown(case_data[pressure_base + word]))
        fail($sformatf("case file %s ends before its expected pressures", case_path));
    $display("case %s: %0d register writes, %0d frames", case_path, case_writes, case_frames);
  endtask

  // all frames of the case, or the first N with +frames=N
  task automatic limit_frames();
    frame_request = case_frames;
    if ($value$plusargs("frames=%d", frame_request) && frame_request > case_frames)
      frame_request = case_frames;
  endtask

  function automatic logic [31:0] case_frame_word(input int frame, input int word);
    return case_data[frame_base + FRAME_WORDS * frame + word];
  endfunction

  //============================================================================
  // Address map and register model
  //============================================================================

  logic [31:0] register_model [0:1023];
  logic [31:0] memory_model [0:MEMORY_WORDS-1];
  logic [3:0]  memory_known [0:MEMORY_WORDS-1];
  logic        control_model;
  logic [31:0] sticky_model;
  bit          sticky_known;

  // write aborted by presetn: either value may be left
  bit          ambiguous_valid;
  logic [15:0] ambiguous_address;
  logic [31:0] ambiguous_old;
  logic [31:0] ambiguous_new;

  function automatic int address_class(input logic [15:0] address);
    int word;
    if (address[1:0] != 2'b00)
      return UNMAPPED;
    word = int'(address[15:2]);
    case (address)
      ADDR_ID          : return ID;
      ADDR_CONTROL     : return CONTROL;
      ADDR_STATUS      : return STATUS;
      ADDR_FRAME_COUNT : return FRAME_COUNT;
      ADDR_LOOP_CYCLES : return LOOP_CYCLES;
      default          : ;
    endcase
    if (address >= 16'h0040 && address <= 16'h0078)
      return PARAMETER;
    if (address >= 16'h0080 && address <= 16'h008C)
      return PARAMETER;
    if (address >= 16'h0100 && address <= 16'h021C)
      return PARAMETER;
    if (address >= 16'h0300 && address <= 16'h039C)
      return PARAMETER;
    if (address >= 16'h0400 && address <= 16'h0414)
      return PARAMETER;
    if (address >= 16'h0500 && address <= 16'h0524)
      return PRESSURE;
    if (address >= 16'h1000 && address <= 16'h3BFC)
      return MEMORY;
    return UNMAPPED;
  endfunction

  function automatic logic [31:0] parameter_mask(input logic [15:0] address);
    if (address >= ADDR_ORIFICE && address <= 16'h021C)
      case (address[3:2])
        2'd0    : return 32'h007F_FFFF;
        2'd1    : return 32'h007F_FFFF;
        2'd2    : return 32'h0171_3FFF;
        default : return 32'h0000_0000;
      endcase
    if (address >= ADDR_VOLUME && address <= 16'h039C)
      case (address[3:2])
        2'd0    : return 32'h007F_FFFF;
        2'd1    : return 32'h00FF_FFFF;
        2'd2    : return 32'h0000_7FFF;
        default : return 32'h0000_0000;
      endcase
    if (address >= ADDR_BOUNDARY && address <= 16'h0414)
      return 32'h00FF_FFFF;
    if (address >= ADDR_NEEDLE_NODES && address <= 16'h008C)
      return 32'h0000_00FF;
    case (address)
      16'h0040 : return 32'h0000_00FF;
      16'h0044 : return 32'h00FF_FFFF;
      16'h0048 : return 32'h0000_FFFF;
      16'h004C : return 32'h00FF_FFFF;
      16'h0050 : return 32'h0000_FFFF;
      16'h0054 : return 32'h00FF_FFFF;
      16'h0058 : return 32'h0000_FFFF;
      16'h005C : return 32'h00FF_FFFF;
      16'h0060 : return 32'hFFFF_FFFF;
      16'h0064 : return 32'h007F_FFFF;
      16'h0068 : return 32'h0000_FFFF;
      16'h006C : return 32'h0000_FFFF;
      16'h0070 : return 32'h0000_FFFF;
      16'h0074 : return 32'h0000_FFFF;
      16'h0078 : return 32'h00FF_FFFF;
      default  : return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic int memory_index(input logic [15:0] address);
    return (int'(address) - int'(ADDR_BULK_EVEN)) >> 2;
  endfunction

  function automatic bit is_dp_laminar(input logic [15:0] address);
    return address >= ADDR_ORIFICE && address <= 16'h021C && address[3:2] == 2'd1;
  endfunction

  function automatic logic [31:0] parameter_value(input logic [15:0] address);
    return register_model[address[11:2]];
  endfunction

  function automatic string hex32(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  task automatic clear_parameter_model();
    for (int word = 0; word < 1024; word++)
      register_model[word] = 32'h0;
  endtask

  task automatic memory_model_write(input int index, input logic [31:0] data, input logic [3:0] strobe);
    memory_model[index] = (memory_model[index] & ~byte_mask(strobe)) | (data & byte_mask(strobe));
    memory_known[index] = memory_known[index] | strobe;
  endtask

  //============================================================================
  // Engine state known to the bench
  //============================================================================

  int          run_state;          // 0 RUN clear, 1 RUN set, 2 CONTROL write in flight
  bit          idle_known;
  int          state_epoch;
  int          session_id;
  int          session_transfers;
  int          session_outputs;
  int          session_loop_max;
  int          loop_figure;
  bit          frames_checked;
  bit          stall_reference_valid;
  longint      stall_reference;

  task automatic new_session();
    session_id++;
    session_transfers     = 0;
    session_outputs       = 0;
    session_loop_max      = 0;
    stall_reference_valid = 0;
  endtask

  //============================================================================
  // APB master
  //============================================================================

  // request and response of the single outstanding access
  bit          apb_request;
  bit          apb_request_write;
  logic [15:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [3:0]  apb_request_strobe;
  logic [31:0] apb_response_data;
  bit          apb_response_error;
  bit          apb_response_aborted;
  bit          apb_response_started;
  event        apb_kick;

  // bookkeeping of the access in flight
  int          apb_phase;          // 0 idle, 1 setup, 2 access
  int          apb_setup_count;
  bit          apb_core_reset_seen;
  bit          apb_core_low_at_setup;
  bit          apb_core_fell;
  real         apb_core_rise_time;
  int          apb_start_epoch;
  int          apb_start_session;
  int          apb_start_outputs;
  int          apb_start_run_state;
  real         apb_setup_time;
  real         apb_done_time;

  task automatic apb_idle_bus();
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = random32() % 2 == 1;
    paddr   = 16'(random32());
    pwdata  = random32();
    pstrb   = 4'(random32());
    pprot   = 3'(random32());
  endtask


  initial begin : apb_master
    int wait_cycles;
    bit aborted;
    apb_request = 1'b0;
    apb_phase   = 0;
    apb_idle_bus();
    forever begin
      @(negedge pclk or apb_kick);

      // a master in reset drops its request
      if (apb_request && !presetn) begin
        apb_response_data    = 32'h0;
        apb_response_error   = 1'b0;
        apb_response_aborted = 1'b1;
        apb_response_started = 1'b0;
        apb_request          = 1'b0;
      end
      if (!apb_request) begin
        if (!pclk)
          apb_idle_bus();
        continue;
      end

      // setup phase
      apb_phase           = 1;
      apb_setup_count++;
      apb_core_reset_seen   = !rst_n;
      apb_core_low_at_setup = !rst_n;
      apb_core_fell         = 1'b0;
      apb_core_rise_time    = -1.0;
      apb_start_epoch     = state_epoch;
      apb_start_session   = session_id;
      apb_start_outputs   = session_outputs;
      apb_start_run_state = run_state;
      apb_setup_time      = $realtime;
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = apb_request_write;
      paddr   = apb_request_address;
      pwdata  = apb_request_write ? apb_request_data : random32();
      pstrb   = apb_request_write ? apb_request_strobe : 4'h0;
      pprot   = 3'(random32());
      aborted = 1'b0;
      @(posedge pclk or negedge presetn);
      aborted = !presetn;

      // access phase
      if (!aborted) begin
        @(negedge pclk or negedge presetn);
        aborted = !presetn;
      end
      if (!aborted) begin
        penable   = 1'b1;
        apb_phase = 2;
        wait_cycles = 0;
        forever begin
          @(posedge pclk or negedge presetn);
          if (!presetn || pready === 1'b1)
            break;
          if (pready !== 1'b0)
            fail($sformatf("pready unknown during an access to 0x%04h", apb_request_address));
          wait_cycles++;
          if (wait_cycles > APB_WAIT_LIMIT)
            fail($sformatf("APB access to 0x%04h hung, no pready after %0d pclk cycles",
                           apb_request_address, wait_cycles));
        end
        aborted = !presetn;
      end

      // response
      if (aborted) begin
        psel                 = 1'b0;
        penable              = 1'b0;
        apb_response_data    = 32'h0;
        apb_response_error   = 1'b0;
      end else begin
        if ($isunknown(pslverr))
          fail($sformatf("pslverr unknown at the end of an access to 0x%04h", apb_request_address));
        apb_response_data  = prdata;
        apb_response_error = pslverr;
        apb_done_time      = $realtime;
      end
      apb_response_aborted = aborted;
      apb_response_started = 1'b1;
      apb_phase            = 0;
      check_access();
      apb_request          = 1'b0;
    end
  end

  //============================================================================
  // Clocks and resets
  //============================================================================

  real last_clk_rise;
  real core_reset_time;
  bit  clk_stopped;

  task automatic drive_core_reset(input bit level);
    if (!level) begin
      rst_n = 1'b0;
      core_reset_time = $realtime;
      if (apb_phase != 0) begin
        apb_core_reset_seen = 1'b1;
        apb_core_fell       = 1'b1;
      end
      run_state     = 0;
      control_model = 1'b0;
      idle_known    = 1'b0;
      sticky_model  = 32'h0;
      sticky_known  = 1'b1;
      clear_parameter_model();
      new_session();
    end else begin
      rst_n      = 1'b1;
      idle_known = 1'b1;
      if (apb_phase != 0 && apb_core_reset_seen)
        apb_core_rise_time = $realtime;
    end
    state_epoch++;
  endtask

  task automatic drive_apb_reset(input bit level);
    presetn = level;
    state_epoch++;
  endtask

  //============================================================================
  // Access checks against the interface rules
  //============================================================================

  localparam int EXPECT_DONE    = 0;
  localparam int EXPECT_REFUSED = 1;
  localparam int EXPECT_EITHER  = 2;

  function automatic int expected_outcome(input bit write, input logic [15:0] address, input bit stable);
    int kind;
    kind = address_class(address);
    if (kind == UNMAPPED)
      return EXPECT_REFUSED;
    if (write && (kind == ID || kind == FRAME_COUNT || kind == LOOP_CYCLES || kind == PRESSURE))
      return EXPECT_REFUSED;

    // Started while rst_n was low. Only a release less than six pclk cycles
    // after the edge that samples the setup phase lets it be held.
    if (apb_core_low_at_setup) begin
      if (apb_core_rise_time < 0.0 || apb_core_rise_time - apb_setup_time >= HOLD_WINDOW)
        return EXPECT_REFUSED;
      return EXPECT_EITHER;
    end

    // pending when rst_n fell
    if (apb_core_fell) begin
      if ((kind == PARAMETER || kind == MEMORY) && apb_start_run_state == 1)
        return EXPECT_REFUSED;
      return EXPECT_EITHER;
    end

    if (kind == PARAMETER || kind == MEMORY) begin
      if (!stable)
        return EXPECT_EITHER;
      if (run_state == 1)
        return EXPECT_REFUSED;
      if (run_state == 0 && idle_known)
        return EXPECT_DONE;
      return EXPECT_EITHER;
    end
    if (kind == PRESSURE)
      return (stable && run_state == 0 && idle_known) ? EXPECT_DONE : EXPECT_EITHER;
    return EXPECT_DONE;
  endfunction

  task automatic model_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int kind;
    int index;
    logic [31:0] mask;
    kind = address_class(address);
    mask = byte_mask(strobe);
    case (kind)
      CONTROL : if (strobe[0])
                  control_model = data[0];
      STATUS  : if (sticky_known)
                  sticky_model = sticky_model & ~(data & mask & STATUS_STICKY);
      PARAMETER : register_model[address[11:2]] =
                    ((register_model[address[11:2]] & ~mask) | (data & mask)) & parameter_mask(address);
      MEMORY : begin
        index = memory_index(address);
        memory_model_write(index, data, strobe);
        if (address >= ADDR_AREA && address < ADDR_AREA_1)
          memory_model_write(index + 256, data, strobe);
      end
      default : ;
    endcase
  endtask

  task automatic check_status(input logic [31:0] value, input bit stable);
    bit idle;
    bit busy;
    idle = value[0];
    busy = value[1];
    if ((value & ~(STATUS_STICKY | STATUS_IDLE | STATUS_BUSY)) != 0)
      fail($sformatf("STATUS %s has reserved bits set", hex32(value)));
    if (idle && busy)
      fail($sformatf("STATUS %s shows IDLE and BUSY together", hex32(value)));
    if (stable && run_state == 1 && idle)
      fail($sformatf("STATUS %s shows IDLE while RUN is set", hex32(value)));
    if (stable && run_state == 0 && !idle && !busy)
      fail($sformatf("STATUS %s shows neither IDLE nor BUSY while RUN is clear (%0d of %0d %s %0d cycles ago)",
                     hex32(value), session_outputs, session_transfers, "frames out, last output",
                     cycle_count - last_output));
    if (idle && session_outputs != session_transfers)
      fail($sformatf("STATUS shows IDLE with %0d of %0d accepted frames still without outputs",
                     session_transfers - session_outputs, session_transfers));
    if (stable && run_state == 0 && idle_known) begin
      if (sticky_known && (value & STATUS_STICKY) != sticky_model)
        fail($sformatf("STATUS sticky bits %s, expected %s", hex32(value & STATUS_STICKY), hex32(sticky_model)));
      sticky_model = value & STATUS_STICKY;
      sticky_known = 1'b1;
    end
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] value, input bit stable);
    int kind;
    int index;
    logic [31:0] expected;
    logic [31:0] known_mask;
    kind = address_class(address);
    if (ambiguous_valid && address == ambiguous_address) begin
      if (value !== ambiguous_old && value !== ambiguous_new)
        fail($sformatf("0x%04h reads %s after an aborted write, expected old %s or new %s",
                       address, hex32(value), hex32(ambiguous_old), hex32(ambiguous_new)));
      ambiguous_valid = 1'b0;
      if (kind == PARAMETER)
        register_model[address[11:2]] = value;
      else begin
        memory_model[memory_index(address)] = value;
        memory_known[memory_index(address)] = 4'hF;
      end
      return;
    end
    case (kind)
      ID : if (value !== ID_VALUE)
             fail($sformatf("ID reads %s", hex32(value)));
      CONTROL : begin
        if (value[31:1] != 0)
          fail($sformatf("CONTROL %s has reserved bits set", hex32(value)));
        if (stable && run_state != 2 && value[0] !== control_model)
          fail($sformatf("CONTROL reads %s, RUN expected %0d", hex32(value), control_model));
      end
      STATUS : check_status(value, stable);
      FRAME_COUNT : begin
        if (stable && run_state != 2 && apb_start_session == session_id)
          if (value < apb_start_outputs || value > session_transfers)
            fail($sformatf("FRAME_COUNT reads %0d, expected %0d to %0d", value, apb_start_outputs, session_transfers));
      end
      LOOP_CYCLES : begin
        if (value[31:8] != 0)
          fail($sformatf("LOOP_CYCLES %s has reserved bits set", hex32(value)));
        if (int'(value[7:0]) > SUBSTEP_LIMIT)
          fail($sformatf("LOOP_CYCLES reads %0d, a sub-step took more than %0d cycles", value[7:0], SUBSTEP_LIMIT));
        if (int'(value[7:0]) > loop_figure)
          loop_figure = int'(value[7:0]);
        if (stable && run_state != 2 && apb_start_session == session_id) begin
          if (int'(value[7:0]) < session_loop_max)
            fail($sformatf("LOOP_CYCLES fell from %0d to %0d within one run", session_loop_max, value[7:0]));
          if (apb_start_outputs > 0 && value[7:0] == 0)
            fail("LOOP_CYCLES reads 0 after a finished frame");
          if (session_transfers == 0 && value[7:0] != 0)
            fail($sformatf("LOOP_CYCLES reads %0d with no frame since RUN was set", value[7:0]));
          session_loop_max = int'(value[7:0]);
        end
      end
      PARAMETER : begin
        expected = register_model[address[11:2]];
        if (value !== expected && !(is_dp_laminar(address) && expected == 0 && value == 1))
          fail($sformatf("register 0x%04h reads %s, expected %s", address, hex32(value), hex32(expected)));
      end
      MEMORY : begin
        index      = memory_index(address);
        known_mask = byte_mask(memory_known[index]);
        if ((value & known_mask) !== (memory_model[index] & known_mask))
          fail($sformatf("memory word 0x%04h reads %s, expected %s (byte mask %s)",
                         address, hex32(value), hex32(memory_model[index]), hex32(known_mask)));
      end
      default : ;
    endcase
  endtask

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          aborted;
  } apb_result_t;

  // a later read of the word may return either value, and fixes it
  task automatic set_ambiguous(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] old_value;
    if (address_class(address) == PARAMETER)
      old_value = register_model[address[11:2]];
    else
      old_value = memory_model[memory_index(address)];
    model_write(address, data, strobe);
    ambiguous_valid   = 1'b1;
    ambiguous_address = address;
    ambiguous_old     = old_value;
    ambiguous_new     = (address_class(address) == PARAMETER) ? register_model[address[11:2]]
                                                               : memory_model[memory_index(address)];
    if (address_class(address) == PARAMETER)
      register_model[address[11:2]] = old_value;
    else
      memory_model[memory_index(address)] = old_value;
  endtask

  function automatic string core_reset_note();
    if (!apb_core_reset_seen)
      return "";
    if (apb_core_fell)
      return $sformatf(" (rst_n fell %0.1f ns after setup, %0.1f ns before the end)", core_reset_time - apb_setup_time,
                       apb_done_time - core_reset_time);
    if (apb_core_rise_time < 0.0)
      return " (rst_n low from setup to the end)";
    return $sformatf(" (started with rst_n low, rst_n rose %0.1f ns after setup, %0.1f ns before the end)",
                     apb_core_rise_time - apb_setup_time, apb_done_time - apb_core_rise_time);
  endfunction

  // checks of one finished access, run by the master process
  task automatic check_access();
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          stable;
    int          outcome;
    write   = apb_request_write;
    address = apb_request_address;
    data    = apb_request_data;
    strobe  = apb_request_strobe;

    // aborted by presetn
    if (apb_response_aborted) begin
      if (apb_response_started && write && address_class(address) inside {PARAMETER, MEMORY}
          && !(apb_core_reset_seen && address_class(address) == PARAMETER))
        set_ambiguous(address, data, strobe);
      return;
    end

    // outcome against the rules
    stable  = (apb_start_epoch == state_epoch) && (apb_start_run_state == run_state);
    outcome = expected_outcome(write, address, stable);
    if (outcome == EXPECT_REFUSED && !apb_response_error)
      fail($sformatf("%s of 0x%04h was performed, pslverr expected%s", write ? "write" : "read", address,
                     core_reset_note()));
    if (outcome == EXPECT_DONE && apb_response_error)
      fail($sformatf("%s of 0x%04h was refused with pslverr", write ? "write" : "read", address));
    if (apb_response_error) begin
      if (!write && apb_response_data !== 32'h0)
        fail($sformatf("refused read of 0x%04h returned %s, 0 expected", address, hex32(apb_response_data)));

      // the clk domain may have taken it before rst_n fell
      if (write && apb_core_fell && outcome == EXPECT_EITHER && address_class(address) == MEMORY)
        set_ambiguous(address, data, strobe);
      return;
    end

    // held through the end of rst_n
    if (apb_core_low_at_setup && apb_done_time <= apb_core_rise_time)
      fail($sformatf("%s of 0x%04h performed while rst_n was low%s", write ? "write" : "read", address,
                     core_reset_note()));

    // Performed before rst_n fell. The reset has cleared every register since,
    // so only a memory write changes the model and only ID and memory reads
    // are compared.
    if (apb_core_fell) begin
      if (write && address_class(address) == MEMORY)
        model_write(address, data, strobe);
      if (!write && address_class(address) inside {ID, MEMORY})
        check_read(address, apb_response_data, 1'b0);
      return;
    end

    if (write)
      model_write(address, data, strobe);
    else
      check_read(address, apb_response_data, stable);
  endtask

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit start_now, output apb_result_t result);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = data;
    apb_request_strobe  = strobe;
    apb_request         = 1'b1;
    if (start_now)
      -> apb_kick;
    wait (apb_request == 1'b0);
    result.data    = apb_response_data;
    result.error   = apb_response_error;
    result.aborted = apb_response_aborted;
  endtask

  // single accesses
  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    apb_result_t result;
    apb_access(1'b1, address, data, strobe, 1'b0, result);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_access(1'b0, address, 32'h0, 4'h0, 1'b0, result);
    data = result.data;
  endtask

  task automatic read_only(input logic [15:0] address);
    logic [31:0] data;
    read_word(address, data);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input bit refused);
    apb_result_t result;
    apb_access(1'b1, address, data, strobe, 1'b0, result);
    if (result.aborted || result.error != refused)
      fail($sformatf("write of 0x%04h ended %s, %s expected", address,
                     result.aborted ? "aborted" : (result.error ? "with pslverr" : "without pslverr"),
                     refused ? "pslverr" : "no pslverr"));
  endtask

  task automatic read_expect(input logic [15:0] address, input bit refused, output logic [31:0] data);
    apb_result_t result;
    apb_access(1'b0, address, 32'h0, 4'h0, 1'b0, result);
    if (result.aborted || result.error != refused)
      fail($sformatf("read of 0x%04h ended %s, %s expected", address,
                     result.aborted ? "aborted" : (result.error ? "with pslverr" : "without pslverr"),
                     refused ? "pslverr" : "no pslverr"));
    data = result.data;
  endtask

  //============================================================================
  // Crank driver
  //============================================================================

  int drive_mode;
  int offer_index;
  int offer_limit;
  int gap_cycles;

  task automatic drive_payload(input logic [31:0] word);
    crank_angle    = word[15:0];
    crank_metering = word[27:16];
    crank_injector = word[31:28];
  endtask

  always @(negedge clk) begin
    bit offer;
    offer = 1'b0;
    case (drive_mode)
      DRIVE_HELD :
        offer = offer_index < offer_limit;
      DRIVE_GAPS, DRIVE_RANDOM : begin
        if (gap_cycles > 0)
          gap_cycles--;
        else if (random_below(64) == 0)
          gap_cycles = random_range(1, 30);
        else
          offer = drive_mode == DRIVE_RANDOM || offer_index < offer_limit;
      end
      DRIVE_GARBAGE :
        offer = 1'b1;
      default : ;
    endcase
    crank_valid = offer;
    if (offer && (drive_mode == DRIVE_HELD || drive_mode == DRIVE_GAPS))
      drive_payload(case_frame_word(offer_index, 0));
    else
      drive_payload(random32());
  end

  task automatic start_frames(input int mode, input int count);
    offer_index = 0;
    offer_limit = count;
    gap_cycles  = 0;
    drive_mode  = mode;
  endtask

  //============================================================================
  // Frame monitor
  //============================================================================

  longint      transfer_cycle [$];
  int          transfer_frame [$];
  logic [207:0] held_outputs;
  bit          previous_valid;
  bit          previous_rst_n;
  bit          checks_armed;
  bit          last_transfer_valid;
  longint      last_transfer;
  bit          valid_held;
  int          frame_figure;
  longint      last_output;

  function automatic string field_report(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected)
      return "";
    return $sformatf(" %s got 0x%0h expected 0x%0h;", name, got, expected);
  endfunction

  task automatic check_frame(input int frame);
    string report;
    logic [31:0] lifts_low;
    logic [31:0] lifts_high;
    logic [31:0] south;
    lifts_low  = case_frame_word(frame, 6);
    lifts_high = case_frame_word(frame, 7);
    south      = case_frame_word(frame, 8);
    report = {field_report("combustion_rate_0", {8'h0, combustion_rate_0}, case_frame_word(frame, 1) & 32'hFF_FFFF),
              field_report("combustion_rate_1", {8'h0, combustion_rate_1}, case_frame_word(frame, 2) & 32'hFF_FFFF),
              field_report("combustion_rate_2", {8'h0, combustion_rate_2}, case_frame_word(frame, 3) & 32'hFF_FFFF),
              field_report("combustion_rate_3", {8'h0, combustion_rate_3}, case_frame_word(frame, 4) & 32'hFF_FFFF),
              field_report("combustion_rail_pressure", {8'h0, combustion_rail_pressure},
                           case_frame_word(frame, 5) & 32'hFF_FFFF),
              field_report("combustion_lift_0", {16'h0, combustion_lift_0}, {16'h0, lifts_low[15:0]}),
              field_report("combustion_lift_1", {16'h0, combustion_lift_1}, {16'h0, lifts_low[31:16]}),
              field_report("combustion_lift_2", {16'h0, combustion_lift_2}, {16'h0, lifts_high[15:0]}),
              field_report("combustion_lift_3", {16'h0, combustion_lift_3}, {16'h0, lifts_high[31:16]}),
              field_report("combustion_event", {24'h0, combustion_event}, {24'h0, south[7:0]}),
              field_report("sensor_pressure", {16'h0, sensor_pressure}, {16'h0, south[23:8]})};
    if (report != "")
      fail($sformatf("frame %0d of %s differs:%s", frame, case_path, report));
  endtask

  always @(posedge clk) begin
    cycle_count++;
    last_clk_rise = $realtime;
    if (checks_armed) begin

      // reset in effect, outputs judged once it ends
      if (!rst_n) begin
        if (crank_ready !== 1'b0)
          fail("crank_ready not low while rst_n is low");
        transfer_cycle.delete();
        transfer_frame.delete();
        held_outputs        = '0;
        previous_valid      = 1'b0;
        last_transfer_valid = 1'b0;
      end else begin

        // west transfers
        if ($isunknown(crank_ready))
          fail("crank_ready unknown");
        if (crank_ready && run_state == 0)
          fail("crank_ready high while RUN is clear");
        if (!crank_valid)
          valid_held = 1'b0;
        if (crank_valid && crank_ready) begin
          if (last_transfer_valid && valid_held) begin
            if (int'(cycle_count - last_transfer) > frame_figure)
              frame_figure = int'(cycle_count - last_transfer);
            if (cycle_count - last_transfer > longint'(FRAME_LIMIT))
              fail($sformatf("frame took %0d cycles with crank_valid held high", cycle_count - last_transfer));
          end
          transfer_cycle.push_back(cycle_count);
          transfer_frame.push_back((drive_mode == DRIVE_HELD || drive_mode == DRIVE_GAPS) && frames_checked
                                   ? offer_index : -1);
          if (drive_mode == DRIVE_HELD || drive_mode == DRIVE_GAPS)
            offer_index++;
          if (drive_mode == DRIVE_GAPS || drive_mode == DRIVE_RANDOM)
            gap_cycles = (random_below(2) == 0) ? 0 : random_range(1, random_below(4) == 0 ? 150 : 20);
          session_transfers++;
          last_transfer         = cycle_count;
          last_transfer_valid   = 1'b1;
          stall_reference       = cycle_count;
          stall_reference_valid = 1'b1;
          valid_held            = 1'b1;
        end else if (crank_valid && run_state == 1 && stall_reference_valid
                     && cycle_count - stall_reference >= longint'(FRAME_LIMIT))
          fail($sformatf("no west transfer %0d cycles after the previous one with crank_valid high (%0d %s)",
                         cycle_count - stall_reference, session_transfers, "frames accepted since RUN was set"));

        // east and south outputs
        if (!previous_rst_n && (combustion_valid !== 1'b0 || east_outputs !== '0))
          fail($sformatf({"east and south outputs not 0 after rst_n: combustion_valid %b, rates %h %h %h %h,",
                          " rail %h, lifts %h %h %h %h, event %h, sensor %h"},
                         combustion_valid, combustion_rate_0, combustion_rate_1, combustion_rate_2, combustion_rate_3,
                         combustion_rail_pressure, combustion_lift_0, combustion_lift_1, combustion_lift_2,
                         combustion_lift_3, combustion_event, sensor_pressure));
        if ($isunknown(combustion_valid))
          fail("combustion_valid unknown");
        if (combustion_valid) begin
          if (previous_valid)
            fail("combustion_valid high for two cycles");
          if (transfer_cycle.size() == 0)
            fail("combustion_valid without an accepted frame");
          if (cycle_count - transfer_cycle[0] != longint'(FRAME_LATENCY))
            fail($sformatf("frame latency %0d cycles, %0d expected", cycle_count - transfer_cycle[0],
                           FRAME_LATENCY));
          if (transfer_frame[0] >= 0)
            check_frame(transfer_frame[0]);
          void'(transfer_cycle.pop_front());
          void'(transfer_frame.pop_front());
          session_outputs++;
          last_output  = cycle_count;
          held_outputs = east_outputs;
        end else if (east_outputs !== held_outputs)
          fail("east or south outputs changed without combustion_valid");
        previous_valid = combustion_valid;
      end
      previous_rst_n = rst_n;
    end
  end

  //============================================================================
  // Engine control
  //============================================================================

  task automatic set_run(input bit level);
    apb_result_t result;
    logic [31:0] data;
    state_epoch++;
    run_state = 2;
    if (level) begin
      idle_known   = 1'b0;
      sticky_known = 1'b0;
      new_session();
    end
    data = {random32() & 32'hFFFF_FFFE} | {31'h0, level};
    apb_access(1'b1, ADDR_CONTROL, data, random_strobe() | 4'h1, 1'b0, result);
    if (result.aborted || result.error)
      fail($sformatf("CONTROL write of RUN %0d refused", level));
    run_state = int'(level);
    state_epoch++;
    if (level) begin
      stall_reference       = cycle_count;
      stall_reference_valid = 1'b1;
    end
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    int polls;
    polls = 0;
    forever begin
      read_word(ADDR_STATUS, value);
      if (value[0])
        break;
      polls++;
      if (polls > 100)
        fail("STATUS.IDLE not set 100 reads after RUN was cleared");
    end
    idle_known = 1'b1;
    state_epoch++;
  endtask

  task automatic wait_transfers(input int count);
    longint limit;
    limit = cycle_count + longint'(count) * 400 - longint'(session_transfers) * 400 + 4000;
    while (session_transfers < count) begin
      @(posedge clk);
      if (cycle_count > limit)
        fail($sformatf("only %0d of %0d frames accepted", session_transfers, count));
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  //============================================================================
  // Background APB traffic while frames run
  //============================================================================

  bit poll_enable;
  bit poll_active;

  function automatic logic [15:0] random_table_address();
    case (random_below(6))
      0       : return 16'h0040 + 16'(random_below(16) * 4);
      1       : return ADDR_ORIFICE + 16'(random_below(72) * 4);
      2       : return ADDR_VOLUME + 16'(random_below(40) * 4);
      3       : return ADDR_BOUNDARY + 16'(random_below(6) * 4);
      4       : return ADDR_NEEDLE_NODES + 16'(random_below(4) * 4);
      default : return ADDR_BULK_EVEN + 16'(random_below(MEMORY_WORDS) * 4);
    endcase
  endfunction

  // any address but CONTROL and STATUS, whose random writes would stop the run
  function automatic logic [15:0] random_address();
    logic [15:0] address;
    address = 16'(random32());
    if (address < 16'h0010)
      address = address | 16'h0020;
    return address;
  endfunction

  task automatic poll_body();
    apb_result_t result;
    int choice;
    poll_active = 1'b1;
    while (poll_enable) begin
      choice = random_below(100);
      if (choice < 35)
        apb_access(1'b0, ADDR_LOOP_CYCLES, 32'h0, 4'h0, 1'b0, result);
      else if (choice < 50)
        apb_access(1'b0, ADDR_FRAME_COUNT, 32'h0, 4'h0, 1'b0, result);
      else if (choice < 65)
        apb_access(1'b0, ADDR_STATUS, 32'h0, 4'h0, 1'b0, result);
      else if (choice < 70)
        apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, 1'b0, result);
      else if (choice < 75)
        apb_access(1'b0, ADDR_CONTROL, 32'h0, 4'h0, 1'b0, result);
      else if (choice < 80)
        apb_access(1'b1, ADDR_STATUS, random32() & ~STATUS_STICKY, random_strobe(), 1'b0, result);
      else if (choice < 85)
        apb_access(1'b1, ADDR_CONTROL, random32() | 32'h1, random_strobe(), 1'b0, result);
      else if (choice < 95)
        apb_access(random32() % 2 == 1, random_table_address(), random32(), random_strobe(), 1'b0, result);
      else
        apb_access(random32() % 2 == 1, random_address(), random32(), random_strobe(), 1'b0, result);
      if (random_below(4) == 0)
        repeat (random_below(6))
          if (poll_enable)
            @(negedge pclk);
    end
    poll_active = 1'b0;
  endtask

  task automatic poll_start();
    poll_enable = 1'b1;
    fork
      poll_body();
    join_none
  endtask

  task automatic poll_stop();
    poll_enable = 1'b0;
    wait (poll_active == 1'b0);
  endtask

  //============================================================================
  // Case sessions
  //============================================================================

  task automatic load_case(input bit registers_only);
    logic [15:0] address;
    for (int pair = 0; pair < case_writes; pair++) begin
      address = case_data[4 + 2 * pair][15:0];
      if (registers_only && address >= ADDR_BULK_EVEN)
        continue;
      write_expect(address, case_data[5 + 2 * pair], 4'hF, 1'b0);
    end
  endtask

  task automatic run_frames(input int mode, input int count, input bit checked, input bit poll);
    frames_checked = checked;
    start_frames(mode, count);
    wait_clk(random_range(0, 40));
    set_run(1'b1);
    if (poll)
      poll_start();
    wait_transfers(count);
    if (poll)
      poll_stop();
  endtask

  task automatic finish_frames();
    logic [31:0] value;
    set_run(1'b0);
    wait_idle();
    drive_mode = DRIVE_OFF;
    read_only(ADDR_FRAME_COUNT);
    read_word(ADDR_LOOP_CYCLES, value);
    if (session_outputs != session_transfers)
      fail($sformatf("frames accepted without outputs, case %s", case_path));
  endtask

  task automatic check_final_state();
    logic [31:0] value;
    logic [31:0] expected;
    for (int volume = 0; volume < 10; volume++) begin
      read_word(ADDR_PRESSURE + 16'(4 * volume), value);
      expected = case_data[pressure_base + volume];
      if (value !== expected)
        fail($sformatf("PRESSURE_%0d reads %s after the last frame of %s, expected %s", volume, hex32(value),
                       case_path, hex32(expected)));
    end
    read_word(ADDR_STATUS, value);
    if ((value & STATUS_STICKY) !== case_sticky)
      fail($sformatf("STATUS sticky bits read %s after the last frame of %s, expected %s",
                     hex32(value & STATUS_STICKY), case_path, hex32(case_sticky)));
  endtask

  task automatic check_sticky_clear();
    read_only(ADDR_STATUS);
    for (int step = 0; step < 3; step++) begin
      write_word(ADDR_STATUS, random32(), random_strobe());
      read_only(ADDR_STATUS);
    end
    write_word(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    read_only(ADDR_STATUS);
    if (sticky_model != 0)
      fail("STATUS sticky bits not cleared by writing ones");
  endtask

  task automatic print_figures();
    if (frame_figure > 0)
      $display("FIGURE frame_cycles %0d", frame_figure);
    if (loop_figure > 0)
      $display("FIGURE substep_cycles %0d", loop_figure);
  endtask

  //============================================================================
  // Register and memory checks
  //============================================================================

  task automatic read_registers();
    read_only(ADDR_ID);
    read_only(ADDR_CONTROL);
    read_only(ADDR_STATUS);
    read_only(ADDR_FRAME_COUNT);
    read_only(ADDR_LOOP_CYCLES);
    for (int address = 'h40; address < 'h420; address += 4)
      if (address_class(16'(address)) == PARAMETER)
        read_only(16'(address));
  endtask

  task automatic check_registers();
    for (int pass = 0; pass < 2; pass++) begin
      for (int address = 'h40; address < 'h420; address += 4)
        if (address_class(16'(address)) == PARAMETER)
          write_word(16'(address), random32(), pass == 0 ? 4'hF : random_strobe());
      for (int address = 'h40; address < 'h420; address += 4)
        if (address_class(16'(address)) == PARAMETER)
          read_only(16'(address));
    end
  endtask

  task automatic check_memory_windows();
    logic [15:0] bases [6];
    int          sizes [6];
    logic [15:0] addresses [$];
    bases = '{ADDR_BULK_EVEN, 16'h1800, 16'h2000, 16'h2800, ADDR_AREA_1, ADDR_CAM};
    sizes = '{512, 512, 512, 512, 256, 256};
    for (int window = 0; window < 6; window++) begin
      addresses.push_back(bases[window]);
      addresses.push_back(bases[window] + 16'(4 * (sizes[window] - 1)));
      for (int bit_index = 0; (1 << bit_index) < sizes[window]; bit_index++)
        addresses.push_back(bases[window] + 16'(4 * (1 << bit_index)));
      for (int extra = 0; extra < 4; extra++)
        addresses.push_back(bases[window] + 16'(4 * random_below(sizes[window])));
    end

    // full words, then byte strobes
    foreach (addresses[entry])
      write_word(addresses[entry], random32(), 4'hF);
    foreach (addresses[entry])
      read_only(addresses[entry]);
    foreach (addresses[entry])
      write_word(addresses[entry], random32(), random_strobe());
    foreach (addresses[entry])
      read_only(addresses[entry]);

    // area broadcast and copy 1
    for (int entry = 0; entry < 12; entry++) begin
      logic [15:0] offset;
      offset = (entry == 0) ? 16'h0 : (entry == 1) ? 16'h3FC : 16'(4 * random_below(256));
      write_word(ADDR_AREA + offset, random32(), 4'hF);
      read_only(ADDR_AREA + offset);
      read_only(ADDR_AREA_1 + offset);
      write_word(ADDR_AREA_1 + offset, random32(), random_strobe());
      read_only(ADDR_AREA + offset);
      read_only(ADDR_AREA_1 + offset);
      write_word(ADDR_AREA + offset, random32(), random_strobe());
      read_only(ADDR_AREA + offset);
      read_only(ADDR_AREA_1 + offset);
    end
  endtask

  task automatic check_refusals();
    logic [31:0] value;
    logic [15:0] unmapped [$];
    logic [15:0] readonly [$];
    logic [15:0] misaligned [$];

    // unmapped
    unmapped = '{16'h0014, 16'h003C, 16'h007C, 16'h0090, 16'h00FC, 16'h0220, 16'h02FC, 16'h03A0,
                 16'h03FC, 16'h0418, 16'h04FC, 16'h0528, 16'h0FFC, 16'h3C00, 16'h7FFC, 16'hFFFC};
    foreach (unmapped[entry]) begin
      write_expect(unmapped[entry], random32(), random_strobe(), 1'b1);
      read_expect(unmapped[entry], 1'b1, value);
    end

    // misaligned, with the aligned word checked for no effect
    misaligned = '{ADDR_ID + 16'd1, ADDR_CONTROL + 16'd2, ADDR_NODES + 16'd1, ADDR_SENSOR_GAIN + 16'd2,
                   ADDR_ORIFICE + 16'd3, ADDR_VOLUME + 16'd5, ADDR_BOUNDARY + 16'd2, ADDR_CAM + 16'd1,
                   ADDR_BULK_EVEN + 16'd6, ADDR_AREA + 16'd3};
    foreach (misaligned[entry]) begin
      write_expect(misaligned[entry], random32() | 32'h1, 4'hF, 1'b1);
      read_expect(misaligned[entry], 1'b1, value);
      read_only(misaligned[entry] & 16'hFFFC);
    end

    // read-only registers
    readonly = '{ADDR_ID, ADDR_FRAME_COUNT, ADDR_LOOP_CYCLES};
    for (int volume = 0; volume < 10; volume++)
      readonly.push_back(ADDR_PRESSURE + 16'(4 * volume));
    foreach (readonly[entry]) begin
      write_expect(readonly[entry], random32(), random_strobe(), 1'b1);
      read_only(readonly[entry]);
    end
  endtask

  task automatic check_refusals_while_running();
    logic [31:0] value;
    logic [15:0] address;
    logic [15:0] window_bases [7];
    window_bases = '{ADDR_BULK_EVEN, 16'h1800, 16'h2000, 16'h2800, ADDR_AREA, ADDR_AREA_1, ADDR_CAM};

    // tables, parameters and memories
    for (int entry = 0; entry < 24; entry++) begin
      address = (entry < 7) ? window_bases[entry] + 16'(4 * random_below(256)) : random_table_address();
      write_expect(address, random32(), random_strobe(), 1'b1);
      read_expect(address, 1'b1, value);
    end
    read_expect(ADDR_NODES, 1'b1, value);
    write_expect(ADDR_P_FLOOR, random32(), 4'hF, 1'b1);

    // always accessible
    read_expect(ADDR_ID, 1'b0, value);
    read_expect(ADDR_CONTROL, 1'b0, value);
    read_expect(ADDR_STATUS, 1'b0, value);
    read_expect(ADDR_FRAME_COUNT, 1'b0, value);
    read_expect(ADDR_LOOP_CYCLES, 1'b0, value);
    write_expect(ADDR_CONTROL, random32() | 32'h1, 4'hF, 1'b0);
    write_expect(ADDR_STATUS, random32() & ~STATUS_STICKY, 4'hF, 1'b0);
  endtask

  //============================================================================
  // Tests
  //============================================================================

  // one case from its start, crank_valid held high or with gaps
  task automatic test_case(input int mode);
    step = {"case ", case_path};
    load_case(1'b0);
    run_frames(mode, frame_request, 1'b1, 1'b1);
    finish_frames();
    if (frame_request == case_frames)
      check_final_state();
    check_sticky_clear();
    step = "";
    $display("case %s: %0d frames run", case_path, frame_request);
  endtask

  // The run's case, then +case2, +case3 and so on in the same way. A later
  // case loads every register, and reads only memory words that it writes,
  // so the words left by an earlier case cannot change its frames.
  task automatic test_cases(input int mode);
    string path;
    int    index;
    test_case(mode);
    for (index = 2; $value$plusargs($sformatf("case%0d=%%s", index), path); index++) begin
      case_path = path;
      read_case();
      limit_frames();
      watchdog_ns += 1.0e6 + 4.0e3 * case_frames;
      test_case(mode);
    end
    if ($test$plusargs($sformatf("case%0d=", index + 1)))
      fail($sformatf("+case%0d given without +case%0d", index + 1, index));
  endtask

  // Writes of RUN with crank_valid low. Two writes of CONTROL whose setup
  // phases lie a whole number of common periods of clk and pclk apart reach
  // the clk domain after the same number of clk cycles. crank_ready rises two
  // cycles after the edge that sets RUN and falls at the edge that clears it
  // (frame schedule, section Frame schedule), so its fall follows the setup of
  // the clearing write by two cycles less than its rise follows the setting one.
  task automatic run_edge_write(input bit level, input real reference, output real setup, output real delay);
    real common;
    real offset;
    real edge_time;
    real sample_time;
    bit  ready_before;

    common = 0.0;
    for (int cycles = 1; cycles <= 64 && common == 0.0; cycles++) begin
      offset = cycles * PCLK_PERIOD - clk_period * $floor(cycles * PCLK_PERIOD / clk_period + 0.5);
      if (offset < 0.001 && offset > -0.001)
        common = cycles * PCLK_PERIOD;
    end
    if (common == 0.0)
      fail($sformatf("no common period of clk (%0.3f ns) and pclk within 64 pclk cycles", clk_period));

    // the setup phase is driven at the next falling edge of pclk
    forever begin
      @(negedge pclk);
      if (reference < 0.0 || common == 0.0)
        break;
      offset = $realtime + PCLK_PERIOD - reference;
      offset = offset - common * $floor(offset / common + 0.5);
      if (offset < 0.01 && offset > -0.01)
        break;
    end
    #(1.0);

    edge_time = -1.0;
    ready_before = crank_ready;
    fork
      set_run(level);
      for (int cycle = 0; cycle < 400 && edge_time < 0.0; cycle++) begin
        @(posedge clk);
        sample_time = $realtime;
        #(0.1);
        if (crank_ready !== ready_before)
          edge_time = sample_time;
      end
    join
    setup = apb_setup_time;
    delay = edge_time - setup;
    if (edge_time < 0.0)
      fail($sformatf("crank_ready did not %s after the write of RUN %0d", level ? "rise" : "fall", level));
  endtask

  // registers, tables, memories and every refusal
  task automatic test_apb();
    logic [31:0] value;
    int          taken;
    real         run_setup;
    real         run_rise_delay;
    real         run_fall_delay;

    // reset values
    read_registers();

    // frames, with RUN cleared while frames are still offered
    load_case(1'b0);
    frames_checked = 1'b1;
    start_frames(DRIVE_HELD, case_frames);
    set_run(1'b1);
    wait_transfers(case_frames < 6 ? case_frames : 6);
    set_run(1'b0);
    taken = session_transfers;
    wait_idle();
    wait_clk(200);
    drive_mode = DRIVE_OFF;
    if (session_transfers != taken)
      fail("west transfer taken after RUN was cleared");
    read_only(ADDR_FRAME_COUNT);
    read_only(ADDR_LOOP_CYCLES);

    // RUN without frames: counters cleared, tables closed
    run_edge_write(1'b1, -1.0, run_setup, run_rise_delay);
    read_only(ADDR_FRAME_COUNT);
    read_only(ADDR_LOOP_CYCLES);
    check_refusals_while_running();
    run_edge_write(1'b0, run_setup, run_setup, run_fall_delay);
    if (run_fall_delay - (run_rise_delay - 2.0 * clk_period) > 0.01
        || run_fall_delay - (run_rise_delay - 2.0 * clk_period) < -0.01)
      fail($sformatf("crank_ready fell %0.2f ns after the setup of the RUN clear, %0.2f ns expected (rise %0.2f ns)",
                     run_fall_delay, run_rise_delay - 2.0 * clk_period, run_rise_delay));
    wait_idle();
    read_registers();

    // a new RUN restarts the network from P_INIT
    run_frames(DRIVE_HELD, case_frames < 4 ? case_frames : 4, 1'b1, 1'b1);
    finish_frames();

    // sticky bits, set by a pressure floor at full scale
    check_sticky_clear();
    write_word(ADDR_P_FLOOR, 32'h007F_FFFF, 4'hF);
    run_frames(DRIVE_RANDOM, 2, 1'b0, 1'b0);
    finish_frames();
    read_word(ADDR_STATUS, value);
    if ((value & STATUS_FLOOR) == 0)
      fail($sformatf("STATUS.FLOOR not set by frames with P_FLOOR at full scale, STATUS %s", hex32(value)));
    write_word(ADDR_STATUS, STATUS_FLOOR | (random32() & ~STATUS_STICKY), 4'h2);
    read_only(ADDR_STATUS);
    check_sticky_clear();

    // every register and memory window
    check_registers();
    check_memory_windows();
    check_refusals();

    // rst_n alone while idle: accesses refused, parameters cleared, memories kept
    drive_core_reset(1'b0);
    wait_pclk(random_range(0, 2));
    read_expect(ADDR_ID, 1'b1, value);
    write_expect(ADDR_NODES, random32(), 4'hF, 1'b1);
    #(RESET_MINIMUM);
    drive_core_reset(1'b1);
    wait_clk(4);
    read_registers();
    for (int index = 0; index < MEMORY_WORDS; index++)
      if (memory_known[index] == 4'hF && random_below(8) == 0)
        read_only(ADDR_BULK_EVEN + 16'(4 * index));

    // presetn alone while idle: parameters kept
    check_registers();
    drive_apb_reset(1'b0);
    #(RESET_MINIMUM);
    drive_apb_reset(1'b1);
    read_registers();
  endtask

  // rst_n alone with frames running and a CONTROL write pending
  task automatic test_core_reset();
    apb_result_t pending;
    apb_result_t first;
    logic [31:0] value;
    real         release_time;
    int          taken;

    load_case(1'b0);
    frames_checked = 1'b1;
    start_frames(DRIVE_HELD, case_frames);
    set_run(1'b1);
    poll_start();
    wait_transfers(random_range(2, case_frames < 12 ? case_frames - 1 : 11));
    wait_clk(random_range(0, FRAME_LIMIT - 1));
    poll_stop();

    // reset during the access phase of a RUN write
    fork
      apb_access(1'b1, ADDR_CONTROL, 32'h1, 4'hF, 1'b0, pending);
      begin
        wait (apb_phase == 2);
        #(1.0);
        drive_mode = DRIVE_GARBAGE;
        drive_core_reset(1'b0);
        release_time = $realtime + RESET_MINIMUM + random_range(0, 160);
      end
    join
    if (pending.aborted)
      fail("CONTROL write pending at rst_n aborted without presetn");
    if (pending.error)
      $display("CONTROL write pending at rst_n ended with pslverr");
    else
      $display("CONTROL write pending at rst_n ended without pslverr");
    read_expect(ADDR_ID, 1'b1, value);
    if ($realtime + 20.0 > release_time)
      release_time = $realtime + 20.0;
    #(release_time - $realtime);

    // release just after a pclk edge, access in the first pclk cycle
    @(posedge pclk);
    #(1.0 + 8.0 * random_below(1000) / 1000.0);
    drive_core_reset(1'b1);
    apb_access(1'b1, ADDR_SENSOR_GAIN, random32(), 4'hF, 1'b1, first);
    if (first.aborted || first.error)
      fail("access in the first pclk cycle after rst_n was refused");
    read_only(ADDR_SENSOR_GAIN);
    read_only(ADDR_CONTROL);
    read_registers();

    // a late RUN write would now take the offered garbage frames
    taken = session_transfers;
    wait_clk(200);
    if (session_transfers != taken)
      fail("west transfer after rst_n without RUN");
    drive_mode = DRIVE_OFF;

    // reload parameters only, the memories keep their contents
    load_case(1'b1);
    run_frames(DRIVE_HELD, frame_request, 1'b1, 1'b1);
    finish_frames();
    if (frame_request == case_frames)
      check_final_state();

    test_mode_reset();
  endtask

  // rst_n in test mode with clk stopped in the cycle after a transfer
  task automatic test_mode_reset();
    int taken;

    // The reset is asserted asynchronously, and test_mode bypasses its
    // synchronizer, so it must clear the transfer just taken without a clk edge.
    frames_checked = 1'b0;
    start_frames(DRIVE_GARBAGE, 1 << 30);
    set_run(1'b1);
    taken = session_transfers;
    wait (session_transfers != taken);
    #(clk_period / 4.0);
    clk_stopped = 1'b1;
    drive_mode  = DRIVE_OFF;
    @(negedge clk);
    #(1.0);
    test_mode = 1'b1;
    #(1.0);
    drive_core_reset(1'b0);
    #(RESET_MINIMUM);
    drive_core_reset(1'b1);
    #(1.0);

    // the monitor saw no clk edge in reset, so it is cleared here
    transfer_cycle.delete();
    transfer_frame.delete();
    held_outputs        = '0;
    previous_valid      = 1'b0;
    last_transfer_valid = 1'b0;
    previous_rst_n      = 1'b0;
    clk_stopped         = 1'b0;

    // no frame may come out of the cleared engine
    wait_clk(2 * FRAME_LATENCY);
    @(negedge clk);
    test_mode = 1'b0;
    wait_clk(4);
    read_registers();
  endtask

  // presetn alone with frames running and a read pending
  task automatic test_apb_reset();
    apb_result_t pending;
    apb_result_t first;
    logic [31:0] value;
    real         release_time;

    load_case(1'b0);
    frames_checked = 1'b1;
    start_frames(DRIVE_HELD, frame_request);
    set_run(1'b1);
    poll_start();
    wait_transfers(random_range(2, frame_request < 12 ? frame_request - 1 : 11));
    wait_clk(random_range(0, FRAME_LIMIT - 1));
    poll_stop();

    fork
      apb_access(1'b0, ADDR_FRAME_COUNT, 32'h0, 4'h0, 1'b0, pending);
      begin
        wait (apb_phase == 2);
        #(1.0);
        drive_apb_reset(1'b0);
      end
    join
    if (!pending.aborted)
      fail("read pending at presetn was not aborted by the bench");
    release_time = $realtime + RESET_MINIMUM + random_range(0, 160);
    #(release_time - $realtime);
    @(posedge pclk);
    #(1.0 + 8.0 * random_below(1000) / 1000.0);
    drive_apb_reset(1'b1);
    apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, 1'b1, first);
    if (first.aborted || first.error || first.data !== ID_VALUE)
      fail($sformatf("read of ID in the first pclk cycle after presetn returned %s%s", hex32(first.data),
                     first.error ? " with pslverr" : ""));
    read_only(ADDR_FRAME_COUNT);
    read_only(ADDR_CONTROL);
    read_expect(ADDR_NODES, 1'b1, value);

    poll_start();
    wait_transfers(frame_request);
    poll_stop();
    finish_frames();
    if (frame_request == case_frames)
      check_final_state();
  endtask

  // outcome count of the reset sweep, in order of first appearance
  int    sweep_count [string];
  string sweep_labels [$];
  real   held_latest;
  real   refused_earliest;

  task automatic count_outcome(input string label);
    if (!sweep_count.exists(label)) begin
      sweep_count[label] = 0;
      sweep_labels.push_back(label);
    end
    sweep_count[label]++;
  endtask

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_BOTH : return "both resets";
      RESET_CORE : return "rst_n alone";
      default    : return "presetn alone";
    endcase
  endfunction

  function automatic string clock_name(input real period);
    return (period == PCLK_PERIOD) ? "pclk" : " clk";
  endfunction

  // outcome of one sweep write, named as in the interface document, section Resets
  function automatic string sweep_outcome(input int kind, input bit memory_target, input bit started_in_reset,
                                          input bit pending, input string answer, input logic [31:0] value,
                                          input logic [31:0] old_value, input logic [31:0] new_value);
    string word;
    if (!memory_target && kind != RESET_APB && value == 0)
      word = "register cleared";
    else if (value === new_value)
      word = "new value";
    else if (value === old_value)
      word = "old value";
    else
      word = "other value";
    if (started_in_reset)
      return {reset_name(kind), ": started in reset, ", answer == "completed" ? "held" : answer, ", ", word};
    if (!pending)
      return {reset_name(kind), ": completed before the reset, ", word};
    if (kind == RESET_CORE && memory_target)
      return {reset_name(kind), word == "old value" ? ": not taken, " : ": taken, ", answer, ", ", word};
    return {reset_name(kind), ": ", answer, ", ", word};
  endfunction

  // old word at the target, and new data that differs from it in a visible bit
  task automatic prepare_sweep_write(input logic [15:0] target, input bit memory_target, output logic [31:0] old_value,
                                     output logic [31:0] new_data, output logic [3:0] new_strobe);
    logic [31:0] visible;
    visible   = memory_target ? 32'hFFFF_FFFF : parameter_mask(target);
    old_value = random32();
    write_word(target, old_value, 4'hF);
    old_value  = old_value & visible;
    new_strobe = random_strobe();
    if ((byte_mask(new_strobe) & visible) == 0)
      new_strobe[random_below(3)] = 1'b1;
    do
      new_data = random32();
    while (((new_data ^ old_value) & byte_mask(new_strobe) & visible) == 0
           || (new_data & byte_mask(new_strobe) & visible) == 0);
  endtask

  // The word must not change after the reset until it is written again. A
  // late replay of the interrupted write is the hazard, so the word is read
  // back after a short wait and again after frames have run.
  task automatic sweep_point_end(input string line, input string outcome, input logic [15:0] target);
    $display("%s: %s", line, outcome);
    count_outcome(outcome);
    read_only(ADDR_CONTROL);
    read_only(ADDR_STATUS);
    wait_pclk(random_range(4, 16));
    read_only(target);
    run_frames(DRIVE_RANDOM, random_range(1, 2), 1'b0, 1'b0);
    finish_frames();
    read_only(target);
    step = "";
  endtask

  // one write between clocks, reset asserted at a chosen time
  task automatic reset_during_write(input int kind, input bit memory_target, input real period, input int cycle,
                                    input logic [15:0] memory_address);
    apb_result_t written;
    apb_result_t first;
    logic [15:0] target;
    logic [15:0] other;
    bit          pending_at_assert;
    bit          pending_at_release;
    real         assert_time;
    real         setup_time;
    real         written_time;
    logic [31:0] old_value;
    logic [31:0] new_data;
    logic [3:0]  new_strobe;
    logic [31:0] new_value;
    logic [31:0] final_value;
    string       answer;

    target = memory_target ? memory_address : ADDR_SENSOR_OFFSET;
    other  = ADDR_SENSOR_GAIN;
    step   = $sformatf("reset sweep, %s, write of 0x%04h, %s cycle %0d", reset_name(kind), target, clock_name(period),
                       cycle);
    prepare_sweep_write(target, memory_target, old_value, new_data, new_strobe);
    new_value = (old_value & ~byte_mask(new_strobe)) | (new_data & byte_mask(new_strobe));
    if (!memory_target)
      new_value = new_value & parameter_mask(target);
    fork
      begin
        apb_access(1'b1, target, new_data, new_strobe, 1'b0, written);
        written_time = written.aborted ? $realtime : apb_done_time;
        answer       = written.aborted ? "aborted" : written.error ? "pslverr" : "completed";
        step = {step, written.aborted ? ", write aborted" : written.error ? ", write refused" : ", write completed"};
      end
      begin
        wait (apb_phase == 1);
        setup_time  = $realtime;
        assert_time = (period == PCLK_PERIOD) ? $realtime : last_clk_rise;
        assert_time += cycle * period + 0.5 + (period - 1.0) * random_below(1000) / 1000.0;
        if (assert_time > $realtime)
          #(assert_time - $realtime);
        step = $sformatf("%s, asserted %0.2f ns after setup", step, $realtime - apb_setup_time);
        pending_at_assert = apb_request;
        if (kind != RESET_APB)
          drive_core_reset(1'b0);
        if (kind != RESET_CORE)
          drive_apb_reset(1'b0);
        #(RESET_MINIMUM);
        pending_at_release = apb_request;
        if (kind != RESET_APB)
          drive_core_reset(1'b1);
        if (kind != RESET_CORE)
          drive_apb_reset(1'b1);
        if (pending_at_release)
          fail($sformatf("access to 0x%04h still pending when a %0.0f ns reset ended", target, RESET_MINIMUM));
        apb_access(1'b1, other, random32(), 4'hF, 1'b1, first);
        if (first.aborted || first.error)
          fail("access in the first pclk cycle after the reset was refused");
      end
    join
    read_only(other);
    read_word(target, final_value);
    sweep_point_end($sformatf("%s, ended %0.1f ns after setup, word %s (old %s, new %s)", step,
                              written_time - setup_time, hex32(final_value), hex32(old_value), hex32(new_value)),
                    sweep_outcome(kind, memory_target, 1'b0, pending_at_assert, answer, final_value, old_value,
                                  new_value),
                    target);
  endtask

  // rst_n alone, with a write that starts while it is low
  task automatic reset_before_write(input bit memory_target, input real period, input int cycle,
                                    input logic [15:0] memory_address);
    apb_result_t written;
    logic [15:0] target;
    real         setup_time;
    real         base_time;
    real         assert_time;
    real         release_time;
    logic [31:0] old_value;
    logic [31:0] new_data;
    logic [3:0]  new_strobe;
    logic [31:0] new_value;
    logic [31:0] final_value;
    string       answer;

    target = memory_target ? memory_address : ADDR_SENSOR_OFFSET;
    step   = $sformatf("reset sweep, rst_n alone, write of 0x%04h started in reset, %s cycle %0d", target,
                       clock_name(period), cycle);
    prepare_sweep_write(target, memory_target, old_value, new_data, new_strobe);
    new_value = (old_value & ~byte_mask(new_strobe)) | (new_data & byte_mask(new_strobe));
    if (!memory_target)
      new_value = new_data & byte_mask(new_strobe) & parameter_mask(target);

    // Setup is placed nine pclk cycles ahead, the release at the chosen cycle
    // after it and the assertion one minimum pulse before the release.
    @(negedge pclk);
    setup_time = $realtime + 9.0 * PCLK_PERIOD;
    #(1.0);
    if (period == PCLK_PERIOD)
      base_time = setup_time;
    else
      base_time = last_clk_rise + clk_period * $ceil((setup_time - last_clk_rise) / clk_period);
    release_time = base_time + cycle * period + 0.5 + (period - 1.0) * random_below(1000) / 1000.0;
    if (release_time > setup_time + RESET_MINIMUM - 0.5)
      release_time = setup_time + RESET_MINIMUM - 0.5;
    assert_time = release_time - RESET_MINIMUM;
    step = $sformatf("%s, rst_n low from %0.2f ns to %0.2f ns after setup", step, assert_time - setup_time,
                     release_time - setup_time);
    fork
      begin
        #(setup_time - PCLK_PERIOD + 1.0 - $realtime);
        apb_access(1'b1, target, new_data, new_strobe, 1'b0, written);
        answer = written.error ? "pslverr" : "completed";
        step   = {step, written.error ? ", write refused" : ", write completed",
                  $sformatf(" %0.1f ns after setup", apb_done_time - setup_time)};
      end
      begin
        #(assert_time - $realtime);
        drive_core_reset(1'b0);
        #(release_time - $realtime);
        drive_core_reset(1'b1);
      end
    join
    if (apb_setup_time < setup_time - 0.01 || apb_setup_time > setup_time + 0.01)
      fail($sformatf("sweep write set up at %0.3f ns, %0.3f ns planned", apb_setup_time, setup_time));
    if (written.aborted)
      fail("sweep write aborted without presetn");
    if (answer == "completed" && release_time - setup_time > held_latest)
      held_latest = release_time - setup_time;
    if (answer == "pslverr" && release_time - setup_time < refused_earliest)
      refused_earliest = release_time - setup_time;
    read_only(ADDR_SENSOR_GAIN);
    read_word(target, final_value);
    sweep_point_end($sformatf("%s, word %s (old %s, new %s)", step, hex32(final_value), hex32(old_value),
                              hex32(new_value)),
                    sweep_outcome(RESET_CORE, memory_target, 1'b1, 1'b1, answer, final_value, old_value, new_value),
                    target);
  endtask

  // Both resets, presetn released first and an access in the first pclk cycle
  // while rst_n stays low. The two-stage synchronizer lets the pclk domain run
  // from the third rising edge of pclk after presetn rises, which is the first
  // edge that samples the access, and the access ends with pslverr six pclk
  // cycles after that edge (interface document, section Resets).
  task automatic refusal_after_apb_reset();
    apb_result_t refused;
    real         release_edge;
    real         expected;

    drive_core_reset(1'b0);
    drive_apb_reset(1'b0);
    #(RESET_MINIMUM);
    @(posedge pclk);
    release_edge = $realtime;
    #(1.0);
    drive_apb_reset(1'b1);
    fork
      apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, 1'b1, refused);
      begin
        #(release_edge + 15.0 * PCLK_PERIOD - $realtime);
        drive_core_reset(1'b1);
      end
    join
    expected = release_edge + (3 + 6) * PCLK_PERIOD;
    if (refused.aborted || !refused.error)
      fail("access started in the first pclk cycle after presetn, with rst_n low, was not refused");
    else if (apb_done_time - expected > 0.01 || apb_done_time - expected < -0.01)
      fail($sformatf("access in the first pclk cycle after presetn, rst_n low, ended %0.1f ns after it, %0.1f ns expected",
                     apb_done_time - release_edge, expected - release_edge));
    wait_clk(4);
    read_registers();
  endtask

  // both resets from mid-traffic, then every cycle of a write for each reset
  task automatic test_reset_sweep();
    apb_result_t first;
    logic [15:0] memory_address;
    logic [31:0] memory_saved;
    real         duration;
    real         period;
    int          cycles;
    int          kinds [3];
    string       outcomes [5];
    string       summary;
    string       missing;

    // random traffic, then both resets at the minimum length
    load_case(1'b0);
    frames_checked = 1'b0;
    start_frames(DRIVE_RANDOM, 1 << 30);
    set_run(1'b1);
    poll_start();
    wait_transfers(random_range(3, 12));
    wait_clk(random_range(0, FRAME_LIMIT - 1));
    #(random_below(12500) / 1000.0);
    poll_enable = 1'b0;
    drive_core_reset(1'b0);
    drive_apb_reset(1'b0);
    #(RESET_MINIMUM);
    drive_mode = DRIVE_OFF;
    run_state  = 0;
    if (poll_active)
      fail("APB traffic still pending when both resets ended");
    drive_core_reset(1'b1);
    drive_apb_reset(1'b1);
    apb_access(1'b1, ADDR_SENSOR_GAIN, random32(), 4'hF, 1'b1, first);
    if (first.aborted || first.error)
      fail("access in the first pclk cycle after both resets was refused");
    read_only(ADDR_SENSOR_GAIN);
    read_registers();
    refusal_after_apb_reset();

    // length of one write
    duration = 0.0;
    for (int trial = 0; trial < 4; trial++) begin
      write_word(ADDR_SENSOR_OFFSET, random32(), 4'hF);
      if (apb_done_time - apb_setup_time > duration)
        duration = apb_done_time - apb_setup_time;
    end
    $display("register write takes %0.1f ns from setup to completion", duration);

    // the outcomes that rst_n allows a memory write
    outcomes = '{"rst_n alone: not taken, pslverr, old value", "rst_n alone: taken, completed, new value",
                 "rst_n alone: taken, pslverr, new value", "rst_n alone: started in reset, pslverr, old value",
                 "rst_n alone: started in reset, held, new value"};
    foreach (outcomes[entry]) begin
      sweep_count[outcomes[entry]] = 0;
      sweep_labels.push_back(outcomes[entry]);
    end
    held_latest      = 0.0;
    refused_earliest = RESET_MINIMUM;

    // sweep over pclk cycles, then clk cycles
    kinds = '{RESET_BOTH, RESET_APB, RESET_CORE};
    memory_address = ADDR_CAM + 16'(4 * random_below(256));
    memory_saved   = memory_model[memory_index(memory_address)];
    foreach (kinds[order])
      for (int clock = 0; clock < 2; clock++) begin
        period = clock == 0 ? PCLK_PERIOD : clk_period;
        cycles = int'($ceil(duration / period)) + 2;
        for (int cycle = 0; cycle < cycles; cycle++)
          for (int target = 0; target < 2; target++)
            reset_during_write(kinds[order], target == 1, period, cycle, memory_address);
      end

    // rst_n alone again, released at every cycle after the setup of a write
    for (int clock = 0; clock < 2; clock++) begin
      period = clock == 0 ? PCLK_PERIOD : clk_period;
      cycles = int'($floor((RESET_MINIMUM - (clock == 0 ? 1.0 : 2.0) * period) / period)) + 1;
      for (int cycle = 0; cycle < cycles; cycle++)
        for (int target = 0; target < 2; target++)
          reset_before_write(target == 1, period, cycle, memory_address);
    end

    // one line with every count
    summary = "";
    missing = "";
    foreach (sweep_labels[entry])
      summary = {summary, entry == 0 ? "" : "; ", $sformatf("%s %0d", sweep_labels[entry],
                                                            sweep_count[sweep_labels[entry]])};
    foreach (outcomes[entry])
      if (sweep_count[outcomes[entry]] == 0)
        missing = {missing, missing == "" ? "" : "; ", outcomes[entry]};
    $display("RESET SWEEP OUTCOMES %s. Not reached: %s. Held with rst_n rising up to %0.1f ns after setup, refused from %0.1f ns.",
             summary, missing == "" ? "none" : missing, held_latest, refused_earliest);

    // the case still runs from its start
    write_word(memory_address, memory_saved, 4'hF);
    load_case(1'b1);
    run_frames(DRIVE_HELD, frame_request < 16 ? frame_request : 16, 1'b1, 1'b1);
    finish_frames();
  endtask

  //============================================================================
  // Main sequence
  //============================================================================

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog, run %s still busy after %0.0f ns", test_name, watchdog_ns));
  end

  initial begin : main
    real period_ns;
    rst_n          = 1'b1;
    presetn        = 1'b1;
    clk            = 1'b0;
    clk_stopped    = 1'b0;
    pclk           = 1'b0;
    crank_valid    = 1'b0;
    crank_angle    = '0;
    crank_injector = '0;
    crank_metering = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    drive_mode     = DRIVE_OFF;
    cycle_count    = 0;
    checks_armed   = 1'b0;
    frame_figure   = 0;
    loop_figure    = 0;
    run_state      = 0;
    state_epoch    = 0;
    session_id     = 0;
    poll_enable    = 1'b0;
    poll_active    = 1'b0;
    held_outputs   = '0;
    step           = "";
    last_output    = 0;
    ambiguous_valid = 1'b0;
    watchdog_ns    = 2.0e6;
    for (int index = 0; index < MEMORY_WORDS; index++)
      memory_known[index] = 4'h0;

    // plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_path))
      case_path = "tests/cases/workload.hex";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    if (!$value$plusargs("max_failures=%d", failure_limit) || failure_limit < 1)
      failure_limit = 1;
    failures = 0;
    clk_period = period_ns;
    rng = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (rng == 0)
      rng = 32'h1;
    pclk_phase = random_below(20000) / 1000.0;
    $display("run %s, case %s, seed %0d, clk %0.3f ns, pclk %0.1f ns at phase %0.3f ns", test_name, case_path,
             seed, clk_period, PCLK_PERIOD, pclk_phase);

    read_case();
    limit_frames();
    watchdog_ns = 1.0e6 + 4.0e3 * case_frames;

    // clocks
    fork
      forever #(clk_period / 2.0) clk = clk_stopped ? 1'b0 : ~clk;
      begin
        #(pclk_phase);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
    join_none

    // both resets from time 1 ns, released in random order
    #(1.0);
    drive_core_reset(1'b0);
    drive_apb_reset(1'b0);
    wait_clk(2);
    checks_armed = 1'b1;
    #(RESET_MINIMUM + random_below(200));
    if (random_below(2) == 0) begin
      drive_core_reset(1'b1);
      #(random_below(100));
      drive_apb_reset(1'b1);
    end else begin
      drive_apb_reset(1'b1);
      #(random_below(100));
      drive_core_reset(1'b1);
    end
    wait_pclk(4);

    // further cases only where the run is a case run
    if ($test$plusargs("case2=") && (test_name == "apb_tables" || test_name == "reset_core"
                                     || test_name == "reset_apb" || test_name == "reset_both"))
      fail($sformatf("run %s takes no further case", test_name));

    case (test_name)
      "backpressure" : test_cases(DRIVE_GAPS);
      "apb_tables"   : test_apb();
      "reset_core"   : test_core_reset();
      "reset_apb"    : test_apb_reset();
      "reset_both"   : test_reset_sweep();
      default        : if (case_path == {"tests/cases/", test_name, ".hex"})
                         test_cases(DRIVE_HELD);
                       else
                         fail($sformatf("unknown run %s", test_name));
    endcase

    if (transfer_cycle.size() != 0)
      fail($sformatf("%0d accepted frames without outputs at the end", transfer_cycle.size()));
    print_figures();
    if (failures > 0)
      $fatal(1, "%0d failures", failures);
    $display("run %s finished at %0.3f us, %0d clk cycles", test_name, $realtime / 1000.0, cycle_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
