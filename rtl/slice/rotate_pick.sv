module rotate_pick (
  input  logic [3:0] request,
  input  logic [1:0] start,
  output logic       found,
  output logic [1:0] index
);

  logic [7:0] doubled;
  logic [3:0] rotated;
  logic [1:0] offset;

  assign doubled = {request, request};
  assign rotated = doubled[{1'b0, start} +: 4];

  always_comb begin
    if (rotated[0]) begin
      offset = 2'd0;
    end else if (rotated[1]) begin
      offset = 2'd1;
    end else if (rotated[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
  end

  assign found = |request;
  assign index = start + offset;

endmodule
