// Route computation

module route_unit
  import router_pkg::*;
(
  input  logic                              clk,
  input  logic [FLIT_W-1:0]                 header,
  input  logic [PORT_W-1:0]                 arrival_port,
  input  logic [VC_W-1:0]                   arrival_vc,
  input  logic [3*COORD_W-1:0]              cfg_coord,
  input  logic [3*COORD_W-1:0]              cfg_ring_size,
  input  logic [3*COORD_W-1:0]              cfg_dateline,
  input  logic [NUM_LINKS*CONGESTION_W-1:0] congestion,
  output logic                              route_local,
  output logic                              route_receive_select,
  output logic                              route_adaptive_valid,
  output logic [PORT_W-1:0]                 route_adaptive_port,
  output logic [PORT_W-1:0]                 route_escape_port,
  output logic                              route_escape_class,
  output logic [LENGTH_W-1:0]               route_length
);

  logic [2:0]            done;
  logic [2:0]            go_plus;
  logic [2:0]            go_minus;
  logic [2:0]            tie;
  logic [2:0]            crossing_plus;
  logic [2:0]            crossing_minus;
  logic [NUM_LINKS-1:0]  productive;
  logic [NUM_LINKS-1:0]  wins;
  logic [NUM_LINKS-1:0]  beats [NUM_LINKS];
  logic                  all_done;
  logic                  adaptive_allowed;
  logic [PORT_W-1:0]     adaptive_port;
  logic [PORT_W-1:0]     escape_port;
  logic                  escape_crossing;
  logic                  escape_continues;

  // find offsets and directions
  always_comb begin
    for (int d = 0; d < 3; d++) begin
      logic [COORD_W-1:0] own;
      logic [COORD_W-1:0] destination;
      logic [COORD_W-1:0] last;
      logic [COORD_W-1:0] dateline;
      logic [COORD_W-1:0] dateline_next;
      logic [COORD_W:0]   ring;
      logic [COORD_W:0]   difference;
      logic [COORD_W:0]   offset;
      logic [COORD_W+1:0] twice;

      own = cfg_coord[d*COORD_W +: COORD_W];
      destination = header[HDR_X + d*COORD_W +: COORD_W];
      last = cfg_ring_size[d*COORD_W +: COORD_W];
      dateline = cfg_dateline[d*COORD_W +: COORD_W];
      ring = {1'b0, last} + 1'b1;
      difference = {1'b0, destination} - {1'b0, own};
      if (destination < own)
        offset = difference + ring;
      else
        offset = difference;
      twice = {offset, 1'b0};

      done[d] = (offset == '0);
      go_plus[d] = !done[d] && (twice < {1'b0, ring});
      go_minus[d] = twice > {1'b0, ring};
      tie[d] = twice == {1'b0, ring};

      // cross one node past the dateline going down
      if (dateline == last)
        dateline_next = '0;
      else
        dateline_next = dateline + 1'b1;
      crossing_plus[d] = own == dateline;
      crossing_minus[d] = own == dateline_next;

      productive[2*d] = go_plus[d] || tie[d];
      productive[2*d+1] = go_minus[d] || tie[d];
    end
  end

  assign all_done = &done;

  // choose escape port, ties go plus
  always_comb begin
    escape_port = PORT_W'(PORT_HOST0) + PORT_W'(header[HDR_RECEIVE]);
    escape_crossing = 1'b0;
    for (int d = 2; d >= 0; d--) begin
      if (!done[d]) begin
        if (go_minus[d]) begin
          escape_port = PORT_W'(2*d + 1);
          escape_crossing = crossing_minus[d];
        end else begin
          escape_port = PORT_W'(2*d);
          escape_crossing = crossing_plus[d];
        end
      end
    end
  end

  // A packet that arrived on port p travels away from p, so it keeps its
  // direction when it leaves on the opposite port of the same dimension.
  assign escape_continues = (arrival_vc == VC_W'(1))
                         && (arrival_port < PORT_W'(NUM_LINKS))
                         && (escape_port == (arrival_port ^ PORT_W'(1)));

  // compare congestion pairwise, lower port first
  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      for (int j = 0; j < NUM_LINKS; j++) begin
        logic [CONGESTION_W-1:0] mine;
        logic [CONGESTION_W-1:0] other;
        mine = congestion[i*CONGESTION_W +: CONGESTION_W];
        other = congestion[j*CONGESTION_W +: CONGESTION_W];
        if (i == j)
          beats[i][j] = 1'b1;
        else if (i < j)
          beats[i][j] = mine >= other;
        else
          beats[i][j] = mine > other;
      end
    end
  end

  // pick the best productive port
  always_comb begin
    adaptive_port = '0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      wins[i] = productive[i] && (&(beats[i] | ~productive));
      if (wins[i])
        adaptive_port = PORT_W'(i);
    end
  end

  assign adaptive_allowed = header[HDR_ADAPTIVE] && (NUM_VC > 2);

  // register the result
  always_ff @(posedge clk) begin
    route_local <= all_done;
    route_receive_select <= header[HDR_RECEIVE];
    route_adaptive_valid <= adaptive_allowed && !all_done;
    route_adaptive_port <= adaptive_port;
    route_escape_port <= escape_port;
    route_escape_class <= !all_done && (escape_crossing || escape_continues);
    route_length <= header[HDR_LENGTH +: LENGTH_W];
  end

endmodule
