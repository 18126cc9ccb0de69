// Power-up, PLL lock and soft reset requests combined and synchronized per clock domain.
module pcu_resets (
  input  logic       ref_clk,
  input  logic       lock_a,            // PLL A: ingest_clk, core_clk
  input  logic       lock_b,            // PLL B: sram_clk
  input  logic       lock_c,            // PLL C: tx_eclk

  input  logic       ingest_clk,
  input  logic       core_clk,
  input  logic       sram_clk,

  // SOFT RESET REQUESTS FROM THE REGISTER BUS
  input  logic       soft_rst_ingest,
  input  logic       soft_rst_sram,
  input  logic       soft_rst_core,
  input  logic       soft_rst_tx,
  input  logic [3:0] soft_rst_link,

  // SYNCHRONIZED RESETS, VOTED
  output logic       ingest_rst,
  output logic       ingest_power_rst,
  output logic       sram_rst,
  output logic       core_rst,
  output logic       core_hard_rst,     // power-up and PLL A lock only
  output logic       sram_power_rst,
  output logic       core_power_rst,

  // REQUESTS AND RAW CHAIN ENDS FOR THE RESET TAPS
  output logic       ingest_rst_request,
  output logic [2:0] ingest_rst_chains,
  output logic       ingest_power_rst_request,
  output logic [2:0] ingest_power_rst_chains,
  output logic       sram_rst_request,
  output logic [2:0] sram_rst_chains,
  output logic       sram_power_rst_request,
  output logic [2:0] sram_power_rst_chains,
  output logic       core_rst_request,
  output logic [2:0] core_rst_chains,
  output logic       core_hard_rst_request,
  output logic [2:0] core_hard_rst_chains,
  output logic       core_power_rst_request,
  output logic [2:0] core_power_rst_chains,

  // ASYNCHRONOUS REQUESTS, SYNCHRONIZED INSIDE THEIR UNITS
  output logic       tx_rst_request,
  output logic [3:0] link_rst_request,

  output logic       power_up,          // held until every PLL has locked once
  output logic       mismatch
);

  // POWER-UP
  // The power-up reset ends after all three PLLs have reported lock together for 31
  // reference cycles, and it never returns. A later loss of lock resets only the
  // domains of that PLL. The count is not reset, so it starts from its
  // configuration value of zero.
  logic            all_locked;
  logic [2:0][4:0] settle_d, settle_q;

  // A single synchronizer is enough here, because the count only runs once. It is
  // cleared while any PLL is unlocked, so it reads as zero from configuration on.
  logic not_locked;

  assign not_locked = !(lock_a && lock_b && lock_c);

  sync_bit lock_sync (.clk(ref_clk), .rst(not_locked), .d(1'b1), .q(all_locked));

  tmr_reg #(.W(5)) settle (.clk(ref_clk), .rst(1'b0), .d(settle_d), .q(settle_q), .mismatch);

  for (genvar copy = 0; copy < 3; copy++) begin : tmr_logic
    assign settle_d[copy] = (settle_q[copy] == 5'd31) ? 5'd31 :
                            all_locked                 ? settle_q[copy] + 5'd1 : 5'd0;
  end

  assign power_up = settle_q[0] != 5'd31;

  // DOMAIN RESETS
  // Each request also sets every reset tap of its domain directly, and a glitch that
  // reached only some taps would reset part of the domain. Every term is therefore a
  // register, a PLL lock output or the power-up compare, whose count changes a single
  // bit as it reaches 31.
  assign ingest_rst_request       = power_up || !lock_a || soft_rst_ingest;
  assign ingest_power_rst_request = power_up;
  assign sram_rst_request         = power_up || !lock_b || soft_rst_sram;
  assign sram_power_rst_request   = power_up;
  assign core_rst_request         = power_up || !lock_a || soft_rst_core;
  assign core_hard_rst_request    = power_up || !lock_a;
  assign core_power_rst_request   = power_up;

  reset_sync ingest_sync (
    .clk(ingest_clk), .rst_in(ingest_rst_request), .rst_out(ingest_rst), .chains(ingest_rst_chains)
  );
  reset_sync ingest_power_sync (
    .clk(ingest_clk), .rst_in(ingest_power_rst_request), .rst_out(ingest_power_rst), .chains(ingest_power_rst_chains)
  );
  reset_sync sram_sync (
    .clk(sram_clk), .rst_in(sram_rst_request), .rst_out(sram_rst), .chains(sram_rst_chains)
  );
  reset_sync sram_power_sync (
    .clk(sram_clk), .rst_in(sram_power_rst_request), .rst_out(sram_power_rst), .chains(sram_power_rst_chains)
  );
  reset_sync core_sync (
    .clk(core_clk), .rst_in(core_rst_request), .rst_out(core_rst), .chains(core_rst_chains)
  );
  reset_sync core_hard_sync (
    .clk(core_clk), .rst_in(core_hard_rst_request), .rst_out(core_hard_rst), .chains(core_hard_rst_chains)
  );
  reset_sync core_power_sync (
    .clk(core_clk), .rst_in(core_power_rst_request), .rst_out(core_power_rst), .chains(core_power_rst_chains)
  );

  // The transmitter and the link receivers synchronize these in their own clocks,
  // which come from a divider and from the front-ends.
  assign tx_rst_request   = power_up || !lock_c || soft_rst_tx;
  assign link_rst_request = {4{power_up}} | soft_rst_link;

endmodule
