// User order by energy
module user_order (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [3:0]      count,
  input  logic [8*22-1:0] energy,
  output logic            done,
  output logic [23:0]     order
);

  // rank one user a cycle
  logic running;
  logic [2:0] user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      user <= '0;
    end else begin
      done <= running && ((user == 3'd7) || (4'(user) + 4'd1 >= count));
      if (start) begin
        running <= 1'b1;
        user <= '0;
      end else if (running) begin
        running <= !((user == 3'd7) || (4'(user) + 4'd1 >= count));
        user <= user + 1'b1;
      end
    end
  end

  // Count the users that go ahead of this one: a larger energy, or an equal
  // energy and an earlier descriptor index.
  logic [21:0] own;
  logic [2:0] rank;

  always_comb begin
    own = energy[22*user +: 22];
    rank = '0;
    for (int j = 0; j < 8; j++) begin
      logic [21:0] other;
      other = energy[22*j +: 22];
      if ((4'(j) < count) && ((other > own) || ((other == own) && (3'(j) < user)))) begin
        rank = rank + 1'b1;
      end
    end
  end

  // place the user at its rank
  always_ff @(posedge clk) begin
    for (int position = 0; position < 8; position++) begin
      if (running && (rank == 3'(position))) begin
        order[3*position +: 3] <= user;
      end
    end
  end

endmodule
