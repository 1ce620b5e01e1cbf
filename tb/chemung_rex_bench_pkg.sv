`timescale 1ns/1ps

package chemung_rex_bench_pkg;

  // VECTOR LIMITS
  localparam int PACKET_LIMIT = 16384;
  localparam int INSERT_LIMIT = 65536;
  localparam int EVENT_LIMIT  = 65536;
  localparam int CONFIG_LIMIT = 8192;
  localparam int BEAT_LIMIT   = 1025;     // 65,535 bytes and a null last beat

  localparam logic [127:0] PACKET_END = '1;
  localparam logic [287:0] INSERT_END = '1;
  localparam logic [79:0]  EVENT_END  = '1;
  localparam logic [47:0]  CONFIG_END = '1;

  // PACKET FLAGS
  localparam int FLAG_HOLE      = 0;
  localparam int FLAG_NULL_LAST = 1;
  localparam int FLAG_KEEP_BEAT = 2;
  localparam int FLAG_MARKER    = 3;
  localparam int FLAG_GAPS      = 4;

  // REGISTER MAP
  localparam logic [15:0] REG_CONTROL     = 16'h0000;
  localparam logic [15:0] REG_STATUS      = 16'h0004;
  localparam logic [15:0] REG_PACKETS     = 16'h0008;
  localparam logic [15:0] REG_EVENTS      = 16'h000C;
  localparam logic [15:0] REG_MATCHES     = 16'h0010;
  localparam logic [15:0] REG_KEEP_ERRORS = 16'h0014;
  localparam logic [15:0] REG_SLICE_TABLE = 16'h0100;
  localparam logic [15:0] REG_TABLES      = 16'h8000;

  localparam logic [31:0] SLICE_TABLE_RESET = 32'h7654_3210;
  localparam logic [31:0] SLICE_TABLE_TRIAL = 32'h0123_4567;

  localparam int STATUS_DRAINED = 0;
  localparam int STATUS_STOPPED = 1;

  // AXI4-LITE RESPONSES
  localparam int RESP_OKAY    = 0;
  localparam int RESP_SLVERR  = 2;
  localparam int RESP_ABORTED = -1;

  // EVENT FIELDS
  localparam int EVENT_LAST  = 47;
  localparam int EVENT_MATCH = 46;

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // A last beat may keep any run of ones from bit 0, a beat that is not last
  // only all ones.
  function automatic bit keep_error(logic [63:0] keep, logic last);
    if (!last)
      return keep != '1;
    return (keep & (keep + 64'd1)) != '0;
  endfunction

  function automatic string event_text(logic [63:0] evt);
    return $sformatf("%016h (seq %0d last %0d match %0d slice %0d rule %0d start %0d end %0d)",
                     evt, evt[63:48], evt[47], evt[46], evt[45:43], evt[42:35], evt[34:19], evt[18:3]);
  endfunction

  function automatic string response_text(int resp);
    case (resp)
      RESP_OKAY:    return "OKAY";
      1:            return "EXOKAY";
      RESP_SLVERR:  return "SLVERR";
      3:            return "DECERR";
      RESP_ABORTED: return "aborted by reset";
      default:      return $sformatf("no response (%0d)", resp);
    endcase
  endfunction

endpackage
