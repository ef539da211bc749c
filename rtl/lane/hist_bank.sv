// One histogram macro and its fixed four-cycle frame: increment read,
// maintenance read, increment write, maintenance write. An increment can arrive
// at any phase, so it waits in a holding register for the next increment-read
// slot. The word read there is registered, one 16-bit field is incremented
// with saturation, and the merged word is written back in the same frame.
// Maintenance data passes through the same read register in both directions,
// so the lane's broadcast buses end at a register of this bank.

module hist_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   frame_phase,
  input  logic         sweep,
  input  logic [6:0]   sweep_frame,
  input  logic         inc_valid,
  input  logic [7:0]   inc_addr,
  input  logic [7:0]   inc_select,
  input  logic         maint_read,
  input  logic         maint_write,
  input  logic [7:0]   maint_addr,
  input  logic [127:0] maint_wdata,
  output logic [127:0] return_word
);

  // Frame slots
  logic slot_inc_read;
  logic slot_maint_read;
  logic slot_inc_write;
  logic slot_maint_write;

  assign slot_inc_read = frame_phase == 2'd0;
  assign slot_maint_read = frame_phase == 2'd1;
  assign slot_inc_write = frame_phase == 2'd2;
  assign slot_maint_write = frame_phase == 2'd3;

  // Holding register
  logic       hold_valid;
  logic [7:0] hold_addr;
  logic [7:0] hold_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (slot_inc_read) begin
      hold_valid <= 1'b0;
    end else if (inc_valid) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (inc_valid && !slot_inc_read) begin
      hold_addr <= inc_addr;
      hold_select <= inc_select;
    end
  end

  // Increment of this frame, held or arriving in the read slot
  logic       frame_valid;
  logic [7:0] frame_addr;
  logic [7:0] frame_select;

  assign frame_valid = hold_valid | inc_valid;
  assign frame_addr = hold_valid ? hold_addr : inc_addr;
  assign frame_select = hold_valid ? hold_select : inc_select;

  logic       active_valid;
  logic [7:0] active_addr;
  logic [7:0] active_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else if (slot_inc_read) begin
      active_valid <= frame_valid | sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_inc_read) begin
      active_addr <= sweep ? {sweep_frame, 1'b0} : frame_addr;
    end
  end

  // The select is cleared after the increment write, so the maintenance write
  // passes the read register through the modify step unchanged. The sweep
  // writes zeros in both write slots and never selects a field.
  always_ff @(posedge clk) begin
    if (slot_inc_read) begin
      active_select <= sweep ? 8'd0 : frame_select;
    end else if (slot_inc_write) begin
      active_select <= 8'd0;
    end
  end

  // Maintenance selects, decoded a cycle early into registers of this bank.
  // Each drives 128 data bits, and the lane's request decode then has a whole
  // cycle to arrive from the refresh engine.
  logic maint_return;
  logic maint_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      maint_return <= 1'b0;
    end else if (slot_maint_read) begin
      maint_return <= maint_read;
    end
  end

  always_ff @(posedge clk) begin
    maint_load <= (slot_inc_read && sweep) || (slot_maint_read && !maint_read);
  end

  // Read register. The increment word is captured after phase 1 and the
  // maintenance word after phase 2. A bank with no maintenance read in the
  // frame takes the maintenance write data after phase 2 instead, and the
  // sweep's zeros after phase 1 as well.
  logic [127:0] macro_rdata;
  logic [127:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= maint_load ? maint_wdata : macro_rdata;
  end

  // Read return, held through phase 3
  assign return_word = read_word & {128{maint_return}};

  // Modify step
  logic [127:0] modified_word;

  for (genvar field = 0; field < 8; field++) begin : g_field
    logic [15:0] count;
    logic [15:0] count_next;

    assign count = read_word[16*field +: 16];
    assign count_next = (&count) ? count : count + 16'd1;
    assign modified_word[16*field +: 16] = active_select[field] ? count_next : count;
  end

  // Macro port
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;

  always_comb begin
    case (frame_phase)
      2'd0: ce = frame_valid & ~sweep;
      2'd1: ce = maint_read;
      2'd2: ce = active_valid;
      default: ce = maint_write;
    endcase
  end

  assign we = slot_inc_write | slot_maint_write;
  assign addr = frame_phase[0] ? maint_addr : (slot_inc_read ? frame_addr : active_addr);
  assign wdata = modified_word;

  sram_hist u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (macro_rdata)
  );

  // Checks start once the reset has been seen on two edges. Every flop
  // powers up random, and the synchronized reset can read high on the first
  // two edges, before it has acted.
  logic [1:0] reset_seen = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // A second increment before the held one is served would need the read
  // slot twice in one frame, so the four-cycle spacing per bank is checked.
  always @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      one_increment_held: assert (!(inc_valid && hold_valid));
    end
  end

  // Increment and maintenance on one word in one frame
  always @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      maint_read_apart: assert (!(slot_maint_read && maint_read && active_valid && maint_addr == active_addr));
      maint_write_apart: assert (!(slot_maint_write && maint_write && active_valid && maint_addr == active_addr));
    end
  end

  // A maintenance read keeps the read register, so a write to the same bank
  // in that frame would store the word just read
  always @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      maint_read_write_apart: assert (!(slot_maint_write && maint_write && maint_return));
    end
  end

endmodule
