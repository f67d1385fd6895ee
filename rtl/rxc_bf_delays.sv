// Beamformer delay copy and per-slot read address selection.
module rxc_bf_delays #(
  parameter int BEAMS = 8
) (
  input  logic            clk_f,
  input  logic            rst_f,
  input  logic            load,
  input  logic [64*9-1:0] act_delay,
  input  logic [7:0]      act_mute,
  input  logic [3:0]      select_slot,
  input  logic [6:0]      frame_address,
  output logic [4*7-1:0]  read_address,
  output logic [4*2-1:0]  rotation,
  output logic [4*2-1:0]  fraction,
  output logic [3:0]      muted
);

  // DELAY COPY
  // The settings have already limited the integer part to 126 samples.
  logic [8:0] delay_copy [64];

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    if (entry < 8 * BEAMS) begin : g_used
      always_ff @(posedge clk_f) begin
        if (rst_f) begin
          delay_copy[entry] <= '0;
        end else if (load) begin
          delay_copy[entry] <= act_delay[9*entry +: 9];
        end
      end
    end else begin : g_idle
      logic unused_entry;
      assign unused_entry = ^act_delay[9*entry +: 9];
      assign delay_copy[entry] = '0;
    end
  end

  // MUTE COPY
  logic [7:0] mute_copy;

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      mute_copy <= '0;
    end else if (load) begin
      mute_copy <= act_mute;
    end
  end

  // SELECTION
  // Macro m reads channel 2m + slot[0] of beam slot[3:1].
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic [8:0] delay;
    logic [6:0] integer_delay;

    assign delay = delay_copy[{select_slot[3:1], 2'(macro), select_slot[0]}];
    assign integer_delay = delay[8:2];

    always_ff @(posedge clk_f) begin
      read_address[7*macro +: 7] <= frame_address - integer_delay;
      rotation[2*macro +: 2]     <= integer_delay[1:0];
      fraction[2*macro +: 2]     <= delay[1:0];
      muted[macro]               <= mute_copy[{2'(macro), select_slot[0]}];
    end
  end

endmodule
