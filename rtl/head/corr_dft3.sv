// 3-point transform over the groups of one (antenna, k1), three slot stages deep.
module corr_dft3 (
  input  logic               gclk,
  input  logic               rst_n,
  input  logic               in_event,
  input  logic [1:0]         in_k1,
  input  logic               in_antenna,
  input  logic [8:0]         in_tag,
  input  logic signed [19:0] z0_re,
  input  logic signed [19:0] z0_im,
  input  logic signed [19:0] z1_re,
  input  logic signed [19:0] z1_im,
  input  logic signed [19:0] z2_re,
  input  logic signed [19:0] z2_im,
  output logic               out_event,
  output logic [1:0]         out_k1,
  output logic               out_antenna,
  output logic [8:0]         out_tag,
  output logic signed [20:0] q0_re,      // Y >>> 8 of shift k2 = 0
  output logic signed [20:0] q0_im,
  output logic signed [20:0] q1_re,
  output logic signed [20:0] q1_im,
  output logic signed [20:0] q2_re,
  output logic signed [20:0] q2_im
);

  // Y0 = 256 (Z0 + s), Y1,2 = 128 (2 Z0 - s) -+ j 222 d, with s = Z1 + Z2 and d = Z1 - Z2.

  // CONTROL
  logic       event_1;
  logic       event_2;
  logic [1:0] k1_1;
  logic [1:0] k1_2;
  logic       antenna_1;
  logic       antenna_2;
  logic [8:0] tag_1;
  logic [8:0] tag_2;

  always_ff @(posedge gclk) begin
    k1_1        <= in_k1;
    k1_2        <= k1_1;
    out_k1      <= k1_2;
    antenna_1   <= in_antenna;
    antenna_2   <= antenna_1;
    out_antenna <= antenna_2;
    tag_1       <= in_tag;
    tag_2       <= tag_1;
    out_tag     <= tag_2;
    if (!rst_n) begin
      event_1   <= 1'b0;
      event_2   <= 1'b0;
      out_event <= 1'b0;
    end else begin
      event_1   <= in_event;
      event_2   <= event_1;
      out_event <= event_2;
    end
  end

  // LEVEL 1: SUM AND DIFFERENCE
  logic signed [19:0] z0_re_1;
  logic signed [19:0] z0_im_1;
  logic signed [20:0] s_re_1;
  logic signed [20:0] s_im_1;
  logic signed [20:0] d_re_1;
  logic signed [20:0] d_im_1;

  always_ff @(posedge gclk) begin
    z0_re_1 <= z0_re;
    z0_im_1 <= z0_im;
    s_re_1  <= 21'(z1_re) + 21'(z2_re);
    s_im_1  <= 21'(z1_im) + 21'(z2_im);
    d_re_1  <= 21'(z1_re) - 21'(z2_re);
    d_im_1  <= 21'(z1_im) - 21'(z2_im);
  end

  // LEVEL 2: Y0, 2 Z0 - s AND 222 d
  logic signed [20:0] q0_re_2;
  logic signed [20:0] q0_im_2;
  logic signed [21:0] t_re_2;
  logic signed [21:0] t_im_2;
  logic signed [27:0] w_re_2;
  logic signed [27:0] w_im_2;

  always_ff @(posedge gclk) begin
    q0_re_2 <= 21'(z0_re_1) + s_re_1;
    q0_im_2 <= 21'(z0_im_1) + s_im_1;
    t_re_2  <= (22'(z0_re_1) <<< 1) - 22'(s_re_1);
    t_im_2  <= (22'(z0_im_1) <<< 1) - 22'(s_im_1);
    w_re_2  <= (28'(d_re_1) <<< 8) - (28'(d_re_1) <<< 5) - (28'(d_re_1) <<< 1);
    w_im_2  <= (28'(d_im_1) <<< 8) - (28'(d_im_1) <<< 5) - (28'(d_im_1) <<< 1);
  end

  // LEVEL 3: Y1 AND Y2
  logic signed [28:0] base_re;
  logic signed [28:0] base_im;
  logic signed [28:0] y1_re;
  logic signed [28:0] y1_im;
  logic signed [28:0] y2_re;
  logic signed [28:0] y2_im;

  assign base_re = 29'(t_re_2) <<< 7;
  assign base_im = 29'(t_im_2) <<< 7;
  assign y1_re   = base_re + 29'(w_im_2);
  assign y1_im   = base_im - 29'(w_re_2);
  assign y2_re   = base_re - 29'(w_im_2);
  assign y2_im   = base_im + 29'(w_re_2);

  always_ff @(posedge gclk) begin
    q0_re <= q0_re_2;
    q0_im <= q0_im_2;
    q1_re <= 21'(y1_re >>> 8);
    q1_im <= 21'(y1_im >>> 8);
    q2_re <= 21'(y2_re >>> 8);
    q2_im <= 21'(y2_im >>> 8);
  end

endmodule
