// Weight-switch sequencer

module gmf_wsd_sequencer (
  input  logic        clk,
  input  logic        rst,
  output logic        wsd_valid,
  input  logic        wsd_ready,
  output logic [63:0] wsd_data,
  input  logic [1:0]  panel_mapped,
  input  logic [1:0]  panel_committed,
  input  logic [1:0]  panel_empty,
  input  logic [3:0]  panel_passes0,
  input  logic [3:0]  panel_passes1,
  input  logic [1:0]  panel_free,
  output logic        descriptor_lookup,
  output logic        descriptor_lookup_buffer,
  output logic [6:0]  descriptor_lookup_tile,
  input  logic        descriptor_found,
  input  logic [5:0]  found_expert,
  input  logic [9:0]  found_expert_rows,
  input  logic [4:0]  found_expert_tiles,
  input  logic [6:0]  found_next_tile,
  input  logic        found_last_expert,
  input  logic        first_issue,
  output logic        descriptor_granted
);

  // Walk the experts in gather order
  logic       walk_buffer;
  logic       walk_active;
  logic [3:0] walk_pass;
  logic [6:0] walk_tile;
  logic [1:0] walk_taken;
  logic [3:0] walk_passes;
  logic       walk_final;

  logic        next_ready;
  logic        next_buffer;
  logic [28:0] next_descriptor;
  logic        armed;
  logic        release_next;
  logic        offered;
  logic [28:0] descriptor;

  assign walk_passes = walk_buffer ? panel_passes1 : panel_passes0;
  assign walk_final = walk_pass == walk_passes;
  assign descriptor_lookup_buffer = walk_buffer;
  assign descriptor_lookup_tile = walk_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_buffer <= 1'b0;
      walk_active <= 1'b0;
      walk_pass <= '0;
      walk_tile <= '0;
      walk_taken <= '0;
      descriptor_lookup <= 1'b0;
    end else begin
      walk_taken <= walk_taken & ~panel_free;
      if (descriptor_found) begin
        descriptor_lookup <= 1'b0;
        if (!found_last_expert) begin
          walk_tile <= found_next_tile;
        end else if (!walk_final) begin
          walk_pass <= walk_pass + 4'd1;
          walk_tile <= '0;
        end else begin
          walk_active <= 1'b0;
          walk_buffer <= ~walk_buffer;
        end
      end else if (!next_ready && !descriptor_lookup) begin
        if (walk_active) begin
          descriptor_lookup <= 1'b1;
        end else if (panel_mapped[walk_buffer] && !walk_taken[walk_buffer]) begin
          walk_taken[walk_buffer] <= 1'b1;
          if (panel_empty[walk_buffer]) begin
            walk_buffer <= ~walk_buffer;
          end else begin
            walk_active <= 1'b1;
            walk_pass <= '0;
            walk_tile <= '0;
          end
        end
      end
    end
  end

  // Prepare the next descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      next_ready <= 1'b0;
    end else if (descriptor_found) begin
      next_ready <= 1'b1;
    end else if (release_next) begin
      next_ready <= 1'b0;
    end
  end

  // Fields from bit 28 down: buffer, final, last, first, tiles, rows, pass, expert
  always_ff @(posedge clk) begin
    if (descriptor_found) begin
      next_buffer <= walk_buffer;
      next_descriptor <= {walk_buffer, walk_final, found_last_expert, walk_tile == 7'd0, found_expert_tiles, found_expert_rows, walk_pass, found_expert};
    end
  end

  // Offer it once the previous expert's first beat has issued and its panel has committed
  assign release_next = next_ready & panel_committed[next_buffer] & (armed | first_issue) & ~offered;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
      offered <= 1'b0;
      descriptor_granted <= 1'b0;
    end else begin
      if (release_next) begin
        armed <= 1'b0;
      end else if (first_issue) begin
        armed <= 1'b1;
      end
      if (release_next) begin
        offered <= 1'b1;
      end else if (wsd_ready) begin
        offered <= 1'b0;
      end
      if (offered && wsd_ready) begin
        descriptor_granted <= 1'b1;
      end else if (first_issue) begin
        descriptor_granted <= 1'b0;
      end
    end
  end

  // Gate valid with rst so that it falls as soon as reset is asserted,
  // which can be between edges.
  assign wsd_valid = offered & ~rst;

  always_ff @(posedge clk) begin
    if (release_next) begin
      descriptor <= next_descriptor;
    end
  end

  assign wsd_data = {35'd0, descriptor};

endmodule
