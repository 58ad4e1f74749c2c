// Store slots with both load ports' comparators and the commit read port.
module slot_array
  import stb_pkg::*;
#(
  parameter int SLOTS = 128
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_enable,

  // STORE HALVES
  input  logic               addr_write_valid,
  input  logic [7:0]         addr_write_seq,
  input  logic [8:0]         addr_write_offset,
  input  logic [7:0]         addr_write_mask,
  input  logic [1:0]         addr_write_region,
  input  logic               data_write_valid,
  input  logic [7:0]         data_write_seq,

  // CLEAR AND FREE
  input  logic [SLOTS-1:0]   clear_mask,
  input  logic [SLOTS-1:0]   free_mask,

  // LOAD COMPARE
  input  logic [8:0]         load0_offset,
  input  logic [7:0]         load0_mask,
  input  logic [8:0]         load1_offset,
  input  logic [7:0]         load1_mask,
  output logic [SLOTS-1:0]   load0_match,
  output logic [SLOTS-1:0]   load0_cover,
  output logic [SLOTS-1:0]   load1_match,
  output logic [SLOTS-1:0]   load1_cover,
  output logic [SLOTS-1:0]   present,
  output logic [2*SLOTS-1:0] slot_region,
  output logic [SLOTS-1:0]   complete,

  // COMMIT READ
  input  logic [6:0]         commit_index,
  output logic [8:0]         commit_offset,
  output logic [7:0]         commit_mask
);

  // SLOT STATE
  logic [SLOTS-1:0] address_valid;
  logic [SLOTS-1:0] data_present;
  logic [8:0]       slot_offset [SLOTS];
  logic [7:0]       slot_mask [SLOTS];
  logic [1:0]       slot_region_field [SLOTS];

  logic [SLOTS-1:0] address_write_here;
  logic [SLOTS-1:0] data_write_here;
  logic [SLOTS-1:0] removed;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      address_write_here[i] = addr_write_valid && (seq_index(addr_write_seq) == 7'(i));
      data_write_here[i] = data_write_valid && (seq_index(data_write_seq) == 7'(i));
    end
  end

  // Rollback and free both win over a half written in the same cycle.
  assign removed = clear_mask | free_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= '0;
      data_present <= '0;
    end else begin
      address_valid <= (address_valid | address_write_here) & ~removed;
      data_present <= (data_present | data_write_here) & ~removed;
    end
  end

  // SLOT FIELDS
  // Each slot's fields sit behind a clock gate of their own. The restricted list has no enable flop,
  // so a hold mux would cost about two cells on every field bit.
  for (genvar i = 0; i < SLOTS; i++) begin : slot
    logic       field_clk;
    logic [8:0] offset;
    logic [7:0] mask;
    logic [1:0] region;

    clock_gate u_field_gate (
      .clk         (clk),
      .enable      (address_write_here[i]),
      .test_enable (scan_enable),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      offset <= addr_write_offset;
      mask <= addr_write_mask;
      region <= addr_write_region;
    end

    assign slot_offset[i] = offset;
    assign slot_mask[i] = mask;
    assign slot_region_field[i] = region;
  end

  // LOAD COMPARATORS
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      load0_match[i] = address_valid[i] && (slot_offset[i] == load0_offset) && |(slot_mask[i] & load0_mask);
      load0_cover[i] = !(|(~slot_mask[i] & load0_mask));
      load1_match[i] = address_valid[i] && (slot_offset[i] == load1_offset) && |(slot_mask[i] & load1_mask);
      load1_cover[i] = !(|(~slot_mask[i] & load1_mask));
      slot_region[2*i +: 2] = slot_region_field[i];
    end
  end

  assign present = data_present;
  assign complete = address_valid & data_present;

  // COMMIT READ
  assign commit_offset = slot_offset[commit_index];
  assign commit_mask = slot_mask[commit_index];

endmodule
