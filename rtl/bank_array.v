// Sixteen channel banks and sixteen extrinsic banks.
module bank_array (
  input           clk,
  input  [15:0]   channel_read_enable,
  input  [111:0]  channel_read_address,
  output [1023:0] channel_read_data,
  input  [15:0]   channel_write_enable,
  input  [111:0]  channel_write_address,
  input  [1023:0] channel_write_data,
  input  [15:0]   extrinsic_read_enable,
  input  [111:0]  extrinsic_read_address,
  output [1023:0] extrinsic_read_data,
  input  [15:0]   extrinsic_write_enable,
  input  [111:0]  extrinsic_write_address,
  input  [1023:0] extrinsic_write_data
);

  // CHANNEL BANKS
  fec_bank u_channel0 (
    .clk           (clk),
    .read_enable   (channel_read_enable[0]),
    .read_address  (channel_read_address[6:0]),
    .read_data     (channel_read_data[63:0]),
    .write_enable  (channel_write_enable[0]),
    .write_address (channel_write_address[6:0]),
    .write_data    (channel_write_data[63:0])
  );

  fec_bank u_channel1 (
    .clk           (clk),
    .read_enable   (channel_read_enable[1]),
    .read_address  (channel_read_address[13:7]),
    .read_data     (channel_read_data[127:64]),
    .write_enable  (channel_write_enable[1]),
    .write_address (channel_write_address[13:7]),
    .write_data    (channel_write_data[127:64])
  );

  fec_bank u_channel2 (
    .clk           (clk),
    .read_enable   (channel_read_enable[2]),
    .read_address  (channel_read_address[20:14]),
    .read_data     (channel_read_data[191:128]),
    .write_enable  (channel_write_enable[2]),
    .write_address (channel_write_address[20:14]),
    .write_data    (channel_write_data[191:128])
  );

  fec_bank u_channel3 (
    .clk           (clk),
    .read_enable   (channel_read_enable[3]),
    .read_address  (channel_read_address[27:21]),
    .read_data     (channel_read_data[255:192]),
    .write_enable  (channel_write_enable[3]),
    .write_address (channel_write_address[27:21]),
    .write_data    (channel_write_data[255:192])
  );

  fec_bank u_channel4 (
    .clk           (clk),
    .read_enable   (channel_read_enable[4]),
    .read_address  (channel_read_address[34:28]),
    .read_data     (channel_read_data[319:256]),
    .write_enable  (channel_write_enable[4]),
    .write_address (channel_write_address[34:28]),
    .write_data    (channel_write_data[319:256])
  );

  fec_bank u_channel5 (
    .clk           (clk),
    .read_enable   (channel_read_enable[5]),
    .read_address  (channel_read_address[41:35]),
    .read_data     (channel_read_data[383:320]),
    .write_enable  (channel_write_enable[5]),
    .write_address (channel_write_address[41:35]),
    .write_data    (channel_write_data[383:320])
  );

  fec_bank u_channel6 (
    .clk           (clk),
    .read_enable   (channel_read_enable[6]),
    .read_address  (channel_read_address[48:42]),
    .read_data     (channel_read_data[447:384]),
    .write_enable  (channel_write_enable[6]),
    .write_address (channel_write_address[48:42]),
    .write_data    (channel_write_data[447:384])
  );

  fec_bank u_channel7 (
    .clk           (clk),
    .read_enable   (channel_read_enable[7]),
    .read_address  (channel_read_address[55:49]),
    .read_data     (channel_read_data[511:448]),
    .write_enable  (channel_write_enable[7]),
    .write_address (channel_write_address[55:49]),
    .write_data    (channel_write_data[511:448])
  );

  fec_bank u_channel8 (
    .clk           (clk),
    .read_enable   (channel_read_enable[8]),
    .read_address  (channel_read_address[62:56]),
    .read_data     (channel_read_data[575:512]),
    .write_enable  (channel_write_enable[8]),
    .write_address (channel_write_address[62:56]),
    .write_data    (channel_write_data[575:512])
  );

  fec_bank u_channel9 (
    .clk           (clk),
    .read_enable   (channel_read_enable[9]),
    .read_address  (channel_read_address[69:63]),
    .read_data     (channel_read_data[639:576]),
    .write_enable  (channel_write_enable[9]),
    .write_address (channel_write_address[69:63]),
    .write_data    (channel_write_data[639:576])
  );

  fec_bank u_channel10 (
    .clk           (clk),
    .read_enable   (channel_read_enable[10]),
    .read_address  (channel_read_address[76:70]),
    .read_data     (channel_read_data[703:640]),
    .write_enable  (channel_write_enable[10]),
    .write_address (channel_write_address[76:70]),
    .write_data    (channel_write_data[703:640])
  );

  fec_bank u_channel11 (
    .clk           (clk),
    .read_enable   (channel_read_enable[11]),
    .read_address  (channel_read_address[83:77]),
    .read_data     (channel_read_data[767:704]),
    .write_enable  (channel_write_enable[11]),
    .write_address (channel_write_address[83:77]),
    .write_data    (channel_write_data[767:704])
  );

  fec_bank u_channel12 (
    .clk           (clk),
    .read_enable   (channel_read_enable[12]),
    .read_address  (channel_read_address[90:84]),
    .read_data     (channel_read_data[831:768]),
    .write_enable  (channel_write_enable[12]),
    .write_address (channel_write_address[90:84]),
    .write_data    (channel_write_data[831:768])
  );

  fec_bank u_channel13 (
    .clk           (clk),
    .read_enable   (channel_read_enable[13]),
    .read_address  (channel_read_address[97:91]),
    .read_data     (channel_read_data[895:832]),
    .write_enable  (channel_write_enable[13]),
    .write_address (channel_write_address[97:91]),
    .write_data    (channel_write_data[895:832])
  );

  fec_bank u_channel14 (
    .clk           (clk),
    .read_enable   (channel_read_enable[14]),
    .read_address  (channel_read_address[104:98]),
    .read_data     (channel_read_data[959:896]),
    .write_enable  (channel_write_enable[14]),
    .write_address (channel_write_address[104:98]),
    .write_data    (channel_write_data[959:896])
  );

  fec_bank u_channel15 (
    .clk           (clk),
    .read_enable   (channel_read_enable[15]),
    .read_address  (channel_read_address[111:105]),
    .read_data     (channel_read_data[1023:960]),
    .write_enable  (channel_write_enable[15]),
    .write_address (channel_write_address[111:105]),
    .write_data    (channel_write_data[1023:960])
  );

  // EXTRINSIC BANKS
  fec_bank u_extrinsic0 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[0]),
    .read_address  (extrinsic_read_address[6:0]),
    .read_data     (extrinsic_read_data[63:0]),
    .write_enable  (extrinsic_write_enable[0]),
    .write_address (extrinsic_write_address[6:0]),
    .write_data    (extrinsic_write_data[63:0])
  );

  fec_bank u_extrinsic1 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[1]),
    .read_address  (extrinsic_read_address[13:7]),
    .read_data     (extrinsic_read_data[127:64]),
    .write_enable  (extrinsic_write_enable[1]),
    .write_address (extrinsic_write_address[13:7]),
    .write_data    (extrinsic_write_data[127:64])
  );

  fec_bank u_extrinsic2 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[2]),
    .read_address  (extrinsic_read_address[20:14]),
    .read_data     (extrinsic_read_data[191:128]),
    .write_enable  (extrinsic_write_enable[2]),
    .write_address (extrinsic_write_address[20:14]),
    .write_data    (extrinsic_write_data[191:128])
  );

  fec_bank u_extrinsic3 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[3]),
    .read_address  (extrinsic_read_address[27:21]),
    .read_data     (extrinsic_read_data[255:192]),
    .write_enable  (extrinsic_write_enable[3]),
    .write_address (extrinsic_write_address[27:21]),
    .write_data    (extrinsic_write_data[255:192])
  );

  fec_bank u_extrinsic4 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[4]),
    .read_address  (extrinsic_read_address[34:28]),
    .read_data     (extrinsic_read_data[319:256]),
    .write_enable  (extrinsic_write_enable[4]),
    .write_address (extrinsic_write_address[34:28]),
    .write_data    (extrinsic_write_data[319:256])
  );

  fec_bank u_extrinsic5 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[5]),
    .read_address  (extrinsic_read_address[41:35]),
    .read_data     (extrinsic_read_data[383:320]),
    .write_enable  (extrinsic_write_enable[5]),
    .write_address (extrinsic_write_address[41:35]),
    .write_data    (extrinsic_write_data[383:320])
  );

  fec_bank u_extrinsic6 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[6]),
    .read_address  (extrinsic_read_address[48:42]),
    .read_data     (extrinsic_read_data[447:384]),
    .write_enable  (extrinsic_write_enable[6]),
    .write_address (extrinsic_write_address[48:42]),
    .write_data    (extrinsic_write_data[447:384])
  );

  fec_bank u_extrinsic7 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[7]),
    .read_address  (extrinsic_read_address[55:49]),
    .read_data     (extrinsic_read_data[511:448]),
    .write_enable  (extrinsic_write_enable[7]),
    .write_address (extrinsic_write_address[55:49]),
    .write_data    (extrinsic_write_data[511:448])
  );

  fec_bank u_extrinsic8 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[8]),
    .read_address  (extrinsic_read_address[62:56]),
    .read_data     (extrinsic_read_data[575:512]),
    .write_enable  (extrinsic_write_enable[8]),
    .write_address (extrinsic_write_address[62:56]),
    .write_data    (extrinsic_write_data[575:512])
  );

  fec_bank u_extrinsic9 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[9]),
    .read_address  (extrinsic_read_address[69:63]),
    .read_data     (extrinsic_read_data[639:576]),
    .write_enable  (extrinsic_write_enable[9]),
    .write_address (extrinsic_write_address[69:63]),
    .write_data    (extrinsic_write_data[639:576])
  );

  fec_bank u_extrinsic10 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[10]),
    .read_address  (extrinsic_read_address[76:70]),
    .read_data     (extrinsic_read_data[703:640]),
    .write_enable  (extrinsic_write_enable[10]),
    .write_address (extrinsic_write_address[76:70]),
    .write_data    (extrinsic_write_data[703:640])
  );

  fec_bank u_extrinsic11 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[11]),
    .read_address  (extrinsic_read_address[83:77]),
    .read_data     (extrinsic_read_data[767:704]),
    .write_enable  (extrinsic_write_enable[11]),
    .write_address (extrinsic_write_address[83:77]),
    .write_data    (extrinsic_write_data[767:704])
  );

  fec_bank u_extrinsic12 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[12]),
    .read_address  (extrinsic_read_address[90:84]),
    .read_data     (extrinsic_read_data[831:768]),
    .write_enable  (extrinsic_write_enable[12]),
    .write_address (extrinsic_write_address[90:84]),
    .write_data    (extrinsic_write_data[831:768])
  );

  fec_bank u_extrinsic13 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[13]),
    .read_address  (extrinsic_read_address[97:91]),
    .read_data     (extrinsic_read_data[895:832]),
    .write_enable  (extrinsic_write_enable[13]),
    .write_address (extrinsic_write_address[97:91]),
    .write_data    (extrinsic_write_data[895:832])
  );

  fec_bank u_extrinsic14 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[14]),
    .read_address  (extrinsic_read_address[104:98]),
    .read_data     (extrinsic_read_data[959:896]),
    .write_enable  (extrinsic_write_enable[14]),
    .write_address (extrinsic_write_address[104:98]),
    .write_data    (extrinsic_write_data[959:896])
  );

  fec_bank u_extrinsic15 (
    .clk           (clk),
    .read_enable   (extrinsic_read_enable[15]),
    .read_address  (extrinsic_read_address[111:105]),
    .read_data     (extrinsic_read_data[1023:960]),
    .write_enable  (extrinsic_write_enable[15]),
    .write_address (extrinsic_write_address[111:105]),
    .write_data    (extrinsic_write_data[1023:960])
  );

endmodule
