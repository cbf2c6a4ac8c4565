// Register map, field positions and limits used by the correlator testbench.
package consett_sync_tb_pkg;

  // REGISTER ADDRESSES
  localparam logic [13:0] ADDR_ID            = 14'h000;
  localparam logic [13:0] ADDR_CTRL          = 14'h004;
  localparam logic [13:0] ADDR_COMMAND       = 14'h008;
  localparam logic [13:0] ADDR_STATUS        = 14'h00C;
  localparam logic [13:0] ADDR_SEGMENTS      = 14'h010;
  localparam logic [13:0] ADDR_SPAN          = 14'h014;
  localparam logic [13:0] ADDR_NOMINAL       = 14'h018;
  localparam logic [13:0] ADDR_SEC_DISTANCE  = 14'h01C;
  localparam logic [13:0] ADDR_SAMPLE_COUNT  = 14'h020;
  localparam logic [13:0] ADDR_RESULT_LO     = 14'h024;
  localparam logic [13:0] ADDR_RESULT_HI     = 14'h028;
  localparam logic [13:0] ADDR_SEC_A         = 14'h030;
  localparam logic [13:0] ADDR_SEC_B         = 14'h034;
  localparam logic [13:0] ADDR_SEG_START     = 14'h040;
  localparam logic [13:0] ADDR_PEAK_TABLE    = 14'h100;
  localparam logic [13:0] ADDR_REFERENCE     = 14'h1000;

  localparam logic [31:0] ID_VALUE = 32'h4353_0001;

  // CTRL AND COMMAND BITS
  localparam logic [31:0] CTRL_ARM              = 32'h1;
  localparam logic [31:0] CTRL_SEC_EN           = 32'h2;
  localparam logic [31:0] CTRL_PER_SEGMENT_TAPS = 32'h4;
  localparam logic [31:0] CTRL_IRQ_EN           = 32'h8;
  localparam logic [31:0] COMMAND_START         = 32'h1;
  localparam logic [31:0] COMMAND_ABORT         = 32'h2;

  // STATUS BITS
  localparam int STATUS_BUSY           = 0;
  localparam int STATUS_DONE           = 8;
  localparam int STATUS_BIST_ABORT     = 9;
  localparam int STATUS_WAKE_IGNORED   = 10;
  localparam int STATUS_CONFIG_ERROR   = 11;
  localparam int STATUS_RECORD_PENDING = 12;
  localparam logic [31:0] STATUS_USED  = 32'h0000_1F0F;

  // STATE CODES
  localparam int STATE_IDLE           = 0;
  localparam int STATE_CAPTURE        = 1;
  localparam int STATE_SEARCH         = 2;
  localparam int STATE_WAIT           = 3;
  localparam int STATE_SECOND_CAPTURE = 4;
  localparam int STATE_SECONDARY      = 5;
  localparam int STATE_CORRECTION     = 6;

  // SIZES
  localparam int CAPTURE_SAMPLES    = 4096;
  localparam int REFERENCE_WORDS    = 256;
  localparam int SEGMENT_REGISTERS  = 11;
  localparam int TWIDDLE_LSB_CASES  = 21;   // tests/cases/twiddle_lsb_00 to _20
  localparam int HYPOTHESES         = 16;
  localparam int BIST_MEMORIES      = 5;
  localparam int RESET_CLK_PERIODS  = 29;
  localparam int RESET_PCLK_PERIODS = 10;
  localparam int PREADY_LIMIT       = 16;
  localparam real PCLK_PERIOD_NS    = 20.833;

  // PCLK EDGES AFTER A RESET RISES
  localparam int PRESETN_SYNC_EDGES     = 2;
  localparam int PRESETN_REFUSED_EDGES  = 4;
  localparam int PRESETN_ACCEPTED_EDGE  = 5;
  localparam int RST_N_REFUSED_EDGES    = 3;
  localparam int RST_N_ACCEPTED_EDGE    = 6;

  // CLK EDGES AFTER RST_N CHANGES
  // Edge 1 is the first at or after the change at the port
  localparam int RST_N_CLEAR_EDGE = 4;   // stream, record and irq outputs 0 from here after the fall
  localparam int RST_N_READY_EDGE = 6;   // s_axis_tready rises here after the rise

  // RECORD LATENCY AFTER THE WINDOW READS
  localparam int RECORD_LATENCY             = 64;
  localparam int ONE_SEGMENT_RECORD_LATENCY = 46;

  // CASE FILES
  localparam int CONFIG_DEPTH   = 2048;
  localparam int STREAM_DEPTH   = 1 << 17;
  localparam int EXPECTED_LINES = 72;

  function automatic logic [31:0] register_mask(logic [13:0] address);
    if (address == ADDR_CTRL)
      return 32'h0000_000F;
    if (address == ADDR_SEGMENTS)
      return 32'h07FF_000F;
    if (address == ADDR_SPAN)
      return 32'h01FF_0FFF;
    if (address == ADDR_NOMINAL)
      return 32'h0000_0FFF;
    if (address == ADDR_SEC_DISTANCE)
      return 32'h0000_FFFF;
    if (address >= ADDR_SEG_START && address < ADDR_SEG_START + 4 * SEGMENT_REGISTERS)
      return 32'h03FF_07FF;
    if (address >= ADDR_REFERENCE && address < ADDR_REFERENCE + 4 * REFERENCE_WORDS)
      return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  function automatic bit is_config_register(logic [13:0] address);
    return address != ADDR_REFERENCE && register_mask(address) != 0 && address < ADDR_REFERENCE;
  endfunction

  function automatic logic [13:0] reference_address(int word);
    return ADDR_REFERENCE + 14'(4 * word);
  endfunction

  function automatic string record_fields(logic [63:0] record);
    return $sformatf("sample %0d subframe %0d freq_valid %0d freq %0d hyp %0d peak %0d sec_done %0d skipped %0d seq %0d index %0d quality 0x%0h",
                     record[10:0], $signed(record[14:11]), record[15], $signed(record[27:16]), record[31:28],
                     record[43:32], record[44], record[45], record[46], record[49:47], record[63:50]);
  endfunction

endpackage
