// Packs a write-back's block information into the 96-bit record of its standard.
module record_packer (
  input  logic [1:0]  standard,
  input  logic [96:0] info,
  output logic [95:0] record
);

  logic is_h264;
  logic is_hevc;

  assign is_h264 = (standard == 2'd0);
  assign is_hevc = (standard == 2'd1);

  always_comb begin
    record = '0;

    // FIELDS COMMON TO ALL STANDARDS
    record[1:0]   = info[1:0];
    record[9:8]   = info[9:8];
    record[14:12] = info[14:12];
    record[16:15] = info[24:23];

    // MODE FIELDS
    if (is_hevc) begin
      record[7:2]   = info[7:2];
      record[11:10] = info[11:10];
      record[23:17] = info[21:15];
      record[27:24] = info[28:25];
      record[31:28] = info[32:29];
    end else if (is_h264) begin
      record[5:2]   = info[5:2];
      record[10]    = info[10];
      record[22:17] = info[20:15];
      record[26:23] = info[28:25];
      record[30:27] = info[32:29];
    end else begin
      record[5:2]   = info[5:2];
      record[11:10] = info[11:10];
      record[24:17] = info[22:15];
      record[26:25] = info[26:25];
      record[28:27] = info[30:29];
    end

    // MOTION VECTORS
    if (is_h264) begin
      record[47:32] = {{2{info[46]}}, info[46:33]};
      record[63:48] = {{4{info[60]}}, info[60:49]};
      record[79:64] = {{2{info[78]}}, info[78:65]};
      record[95:80] = {{4{info[92]}}, info[92:81]};
    end else begin
      record[95:32] = info[96:33];
    end
  end

endmodule
