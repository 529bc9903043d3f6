// Rotation table: radix-4 Booth digits of round(127 cos) and round(127 sin) of an 8-bit phase.
module lane_rot_rom (
  input  logic [7:0]  theta,
  output logic [11:0] cos_digits,   // digit k in bits 3k+2:3k as {negative, two, one}
  output logic [11:0] sin_digits
);

  function automatic logic [11:0] booth(input logic [6:0] magnitude, input logic negative);
    logic [8:0] bits;
    bits = {1'b0, magnitude, 1'b0};
    for (int k = 0; k < 4; k++) begin
      booth[3 * k]     = bits[2 * k + 1] ^ bits[2 * k];
      booth[3 * k + 1] = (bits[2 * k + 2] & ~bits[2 * k + 1] & ~bits[2 * k]) | (~bits[2 * k + 2] & bits[2 * k + 1] & bits[2 * k]);
      booth[3 * k + 2] = bits[2 * k + 2] ^ negative;
    end
  endfunction

  // QUARTER WAVE
  logic [6:0] near;   // 127 sin of the angle within the quadrant
  logic [6:0] far;    // 127 cos of it

  always_comb begin
    case (theta[5:0])
      6'd0:  {near, far} = {7'd0,   7'd127};
      6'd1:  {near, far} = {7'd3,   7'd127};
      6'd2:  {near, far} = {7'd6,   7'd127};
      6'd3:  {near, far} = {7'd9,   7'd127};
      6'd4:  {near, far} = {7'd12,  7'd126};
      6'd5:  {near, far} = {7'd16,  7'd126};
      6'd6:  {near, far} = {7'd19,  7'd126};
      6'd7:  {near, far} = {7'd22,  7'd125};
      6'd8:  {near, far} = {7'd25,  7'd125};
      6'd9:  {near, far} = {7'd28,  7'd124};
      6'd10: {near, far} = {7'd31,  7'd123};
      6'd11: {near, far} = {7'd34,  7'd122};
      6'd12: {near, far} = {7'd37,  7'd122};
      6'd13: {near, far} = {7'd40,  7'd121};
      6'd14: {near, far} = {7'd43,  7'd120};
      6'd15: {near, far} = {7'd46,  7'd118};
      6'd16: {near, far} = {7'd49,  7'd117};
      6'd17: {near, far} = {7'd51,  7'd116};
      6'd18: {near, far} = {7'd54,  7'd115};
      6'd19: {near, far} = {7'd57,  7'd113};
      6'd20: {near, far} = {7'd60,  7'd112};
      6'd21: {near, far} = {7'd63,  7'd111};
      6'd22: {near, far} = {7'd65,  7'd109};
      6'd23: {near, far} = {7'd68,  7'd107};
      6'd24: {near, far} = {7'd71,  7'd106};
      6'd25: {near, far} = {7'd73,  7'd104};
      6'd26: {near, far} = {7'd76,  7'd102};
      6'd27: {near, far} = {7'd78,  7'd100};
      6'd28: {near, far} = {7'd81,  7'd98};
      6'd29: {near, far} = {7'd83,  7'd96};
      6'd30: {near, far} = {7'd85,  7'd94};
      6'd31: {near, far} = {7'd88,  7'd92};
      6'd32: {near, far} = {7'd90,  7'd90};
      6'd33: {near, far} = {7'd92,  7'd88};
      6'd34: {near, far} = {7'd94,  7'd85};
      6'd35: {near, far} = {7'd96,  7'd83};
      6'd36: {near, far} = {7'd98,  7'd81};
      6'd37: {near, far} = {7'd100, 7'd78};
      6'd38: {near, far} = {7'd102, 7'd76};
      6'd39: {near, far} = {7'd104, 7'd73};
      6'd40: {near, far} = {7'd106, 7'd71};
      6'd41: {near, far} = {7'd107, 7'd68};
      6'd42: {near, far} = {7'd109, 7'd65};
      6'd43: {near, far} = {7'd111, 7'd63};
      6'd44: {near, far} = {7'd112, 7'd60};
      6'd45: {near, far} = {7'd113, 7'd57};
      6'd46: {near, far} = {7'd115, 7'd54};
      6'd47: {near, far} = {7'd116, 7'd51};
      6'd48: {near, far} = {7'd117, 7'd49};
      6'd49: {near, far} = {7'd118, 7'd46};
      6'd50: {near, far} = {7'd120, 7'd43};
      6'd51: {near, far} = {7'd121, 7'd40};
      6'd52: {near, far} = {7'd122, 7'd37};
      6'd53: {near, far} = {7'd122, 7'd34};
      6'd54: {near, far} = {7'd123, 7'd31};
      6'd55: {near, far} = {7'd124, 7'd28};
      6'd56: {near, far} = {7'd125, 7'd25};
      6'd57: {near, far} = {7'd125, 7'd22};
      6'd58: {near, far} = {7'd126, 7'd19};
      6'd59: {near, far} = {7'd126, 7'd16};
      6'd60: {near, far} = {7'd126, 7'd12};
      6'd61: {near, far} = {7'd127, 7'd9};
      6'd62: {near, far} = {7'd127, 7'd6};
      6'd63: {near, far} = {7'd127, 7'd3};
    endcase
  end

  // QUADRANT
  always_comb begin
    case (theta[7:6])
      2'd0: begin
        cos_digits = booth(far, 1'b0);
        sin_digits = booth(near, 1'b0);
      end
      2'd1: begin
        cos_digits = booth(near, 1'b1);
        sin_digits = booth(far, 1'b0);
      end
      2'd2: begin
        cos_digits = booth(far, 1'b1);
        sin_digits = booth(near, 1'b1);
      end
      default: begin
        cos_digits = booth(near, 1'b0);
        sin_digits = booth(far, 1'b1);
      end
    endcase
  end

endmodule
