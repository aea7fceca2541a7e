package edprx_pkg;

  // decoded control symbols
  localparam logic [7:0] SYM_BS = 8'hBC;
  localparam logic [7:0] SYM_SR = 8'h1C;
  localparam logic [7:0] SYM_BE = 8'hFB;
  localparam logic [7:0] SYM_FS = 8'hFE;
  localparam logic [7:0] SYM_FE = 8'hF7;

  // symbol as it leaves a lane receiver
  localparam int SYM_BYTE = 0;
  localparam int SYM_CTRL = 8;
  localparam int SYM_ERR = 9;

  // marker bank fields
  localparam int MARK_FRAME_START = 0;
  localparam int MARK_LINE_START = 1;
  localparam int MARK_LINE_END = 2;
  localparam int MARK_FRAME_END = 3;
  localparam int MARK_LAST_BYTES = 4;
  localparam int MARK_ERROR = 6;
  localparam int MARK_LINE = 8;

  // core control word
  localparam int CORE_CTL_W = 11;
  localparam int CORE_CTL_ENABLE = 0;
  localparam int CORE_CTL_FORMAT = 1;
  localparam int CORE_CTL_SKEW = 2;
  localparam int CORE_CTL_CLEAR = 10;

  // link control word
  localparam int LINK_CTL_W = 6;
  localparam int LINK_CTL_SCRAMBLE = 0;
  localparam int LINK_CTL_INVERT = 1;
  localparam int LINK_CTL_CLEAR = 5;

  // core status word
  localparam int CORE_STS_W = 97;
  localparam int CORE_STS_RUN = 0;
  localparam int CORE_STS_REALIGNS = 1;
  localparam int CORE_STS_MISMATCHES = 17;
  localparam int CORE_STS_FRAMES = 33;
  localparam int CORE_STS_CRC_R = 49;
  localparam int CORE_STS_CRC_G = 65;
  localparam int CORE_STS_CRC_B = 81;

  // link status word
  localparam int LINK_STS_W = 66;
  localparam int LINK_STS_READY = 0;
  localparam int LINK_STS_CODE_ERRORS = 1;
  localparam int LINK_STS_VOTE_ERRORS = 17;
  localparam int LINK_STS_RESTARTS = 33;
  localparam int LINK_STS_OVERFLOWS = 49;
  localparam int LINK_STS_RESTARTED = 65;

endpackage
