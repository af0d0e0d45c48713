// Response registers: the bank and destination of each read granted in a
// cycle, then the read data from that bank in the cycle after.
module vmu_slice_response
  import vmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          srst,

  // reads granted
  input  logic [TAGS-1:0]               load_grant,
  input  logic [TAGS-1:0][BANKS-1:0]    head_bank,
  input  logic [TAGS-1:0][LANE_W-1:0]   head_lane,
  input  logic                          stream_read,
  input  logic [BANKS-1:0]              stream_bank,
  input  logic                          stream_src,

  input  logic [BANKS-1:0][DATA_W-1:0]  rdata,

  output logic                          mt_rsp_valid,
  output logic [DATA_W-1:0]             mt_rsp_data,
  output logic [TAG_W-1:0]              mt_rsp_tag,
  output logic [LANE_W-1:0]             mt_rsp_lane,
  output logic                          st_rsp_valid,
  output logic [DATA_W-1:0]             st_rsp_data,
  output logic                          st_rsp_src,

  output logic                          busy
);

  // granted load
  logic [BANKS-1:0]  load_bank;
  logic [TAG_W-1:0]  load_tag;
  logic [LANE_W-1:0] load_lane;

  always_comb begin
    load_bank = '0;
    load_tag = '0;
    load_lane = '0;
    for (int t = 0; t < TAGS; t++) begin
      load_bank |= {BANKS{load_grant[t]}} & head_bank[t];
      load_tag |= {TAG_W{load_grant[t]}} & TAG_W'(t);
      load_lane |= {LANE_W{load_grant[t]}} & head_lane[t];
    end
  end

  // reads in the SRAMs
  logic              thread_pending;
  logic [BANKS-1:0]  thread_bank;
  logic [TAG_W-1:0]  thread_tag;
  logic [LANE_W-1:0] thread_lane;
  logic              stream_pending;
  logic [BANKS-1:0]  stream_pending_bank;
  logic              stream_pending_src;

  always_ff @(posedge clk) begin
    if (srst) begin
      thread_pending <= 1'b0;
      stream_pending <= 1'b0;
      mt_rsp_valid <= 1'b0;
      st_rsp_valid <= 1'b0;
    end else begin
      thread_pending <= |load_grant;
      stream_pending <= stream_read;
      mt_rsp_valid <= thread_pending;
      st_rsp_valid <= stream_pending;
    end
  end

  always_ff @(posedge clk) begin
    thread_bank <= load_bank;
    thread_tag <= load_tag;
    thread_lane <= load_lane;
    stream_pending_bank <= stream_bank;
    stream_pending_src <= stream_src;
  end

  // read data
  logic [DATA_W-1:0] thread_data;
  logic [DATA_W-1:0] stream_data;

  always_comb begin
    thread_data = '0;
    stream_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      thread_data |= {DATA_W{thread_bank[b]}} & rdata[b];
      stream_data |= {DATA_W{stream_pending_bank[b]}} & rdata[b];
    end
  end

  always_ff @(posedge clk) begin
    mt_rsp_data <= thread_data;
    mt_rsp_tag <= thread_tag;
    mt_rsp_lane <= thread_lane;
    st_rsp_data <= stream_data;
    st_rsp_src <= stream_pending_src;
  end

  assign busy = thread_pending || stream_pending || mt_rsp_valid || st_rsp_valid;

endmodule
