module lane_exchange (
  input  logic [3:0][23:0] s1_data,
  input  logic [3:0][23:0] s2_data,
  output logic [3:0][23:0] s1_peer,
  output logic [3:0][71:0] s2_peers
);

  // stage 1 partner is lane k xor 2
  assign s1_peer[0] = s1_data[2];
  assign s1_peer[1] = s1_data[3];
  assign s1_peer[2] = s1_data[0];
  assign s1_peer[3] = s1_data[1];

  // the other three lanes, lowest lane at the bottom
  assign s2_peers[0] = {s2_data[3], s2_data[2], s2_data[1]};
  assign s2_peers[1] = {s2_data[3], s2_data[2], s2_data[0]};
  assign s2_peers[2] = {s2_data[3], s2_data[1], s2_data[0]};
  assign s2_peers[3] = {s2_data[2], s2_data[1], s2_data[0]};

endmodule
