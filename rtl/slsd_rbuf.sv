// Residual buffer

module slsd_rbuf
  import slsd_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic                                      cap_write,
  input  logic [WORD_W-1:0]                         cap_word,
  input  logic [NUM_ANT-1:0][63:0]                  cap_data,

  input  logic                                      ld_read,
  input  logic [WORD_W-1:0]                         ld_word,
  input  logic                                      ld_half,
  output logic                                      ld_grant,
  output logic [NUM_ANT-1:0][NUM_ENGINES-1:0][63:0] ld_data,

  input  logic                                      dt_read,
  input  logic [1:0]                                dt_antenna,
  input  logic [WORD_W-1:0]                         dt_word,
  output logic                                      dt_grant,
  output logic [63:0]                               dt_data,

  input  logic                                      cn_read,
  input  logic [WORD_W-1:0]                         cn_read_word,
  output logic [NUM_ANT-1:0][63:0]                  cn_read_data,

  input  logic                                      cn_write,
  input  logic [WORD_W-1:0]                         cn_write_word,
  input  logic [NUM_ANT-1:0][63:0]                  cn_write_data
);

  localparam int BANK_W = $clog2(NUM_BANKS);
  localparam int ADDR_W = WORD_W - BANK_W;
  localparam int LD_HALF_WORDS = (NUM_ENGINES < 4) ? NUM_ENGINES : 4;

  // bank decode
  logic [NUM_BANKS-1:0] cn_read_banks;
  logic [NUM_BANKS-1:0] cn_write_banks;
  logic [NUM_BANKS-1:0] cap_banks;
  logic [NUM_BANKS-1:0] wide_banks;
  logic [NUM_BANKS-1:0] dt_banks;
  logic [NUM_BANKS-1:0] ld_banks;
  logic [NUM_BANKS-1:0] ld_banks_full;
  logic [NUM_BANKS-1:0] ld_banks_half;
  logic [NUM_BANKS-1:0] ld_blocked;
  logic [BANK_W-1:0]    dt_bank;
  logic [BANK_W-1:0]    ld_bank;
  logic [ADDR_W-1:0]    ld_address_next;

  assign cn_read_banks  = cn_read ? (NUM_BANKS'(1) << cn_read_word[BANK_W-1:0]) : '0;
  assign cn_write_banks = cn_write ? (NUM_BANKS'(1) << cn_write_word[BANK_W-1:0]) : '0;
  assign cap_banks      = cap_write ? (NUM_BANKS'(1) << cap_word[BANK_W-1:0]) : '0;
  assign wide_banks     = cn_read_banks | cn_write_banks | cap_banks;
  assign dt_bank        = dt_word[BANK_W-1:0];
  assign ld_bank        = ld_word[BANK_W-1:0];
  assign ld_address_next = ld_word[WORD_W-1:BANK_W] + ADDR_W'(1);

  // grant the detector and then the loader
  // The cancel and the capture take a bank in all four antennas, the detector in one.
  assign dt_grant = dt_read & ~wide_banks[dt_bank];
  assign dt_banks = dt_grant ? (NUM_BANKS'(1) << dt_bank) : '0;

  // loader bank set, rotated to the first word
  always_comb begin
    ld_banks_full = '0;
    ld_banks_half = '0;
    for (int i = 0; i < NUM_ENGINES; i++) begin
      ld_banks_full[(int'(ld_bank) + i) % NUM_BANKS] = 1'b1;
    end
    for (int i = 0; i < LD_HALF_WORDS; i++) begin
      ld_banks_half[(int'(ld_bank) + i) % NUM_BANKS] = 1'b1;
    end
  end

  assign ld_banks   = ld_half ? ld_banks_half : ld_banks_full;
  assign ld_blocked = ld_banks & (wide_banks | dt_banks);
  assign ld_grant   = ld_read & ~|ld_blocked;

  // bank selects of the reads
  // The cancel and the detector register the selected word one cycle after the
  // macro, which keeps their data two cycles after the request. The loader's
  // lanes pass the selected macro output on in the cycle after the request,
  // and the loader registers it once decimated, so only the signs cross to it.
  logic [BANK_W-1:0] cn_bank_d1;
  logic [1:0]        dt_antenna_d1;
  logic [BANK_W-1:0] dt_bank_d1;

  always_ff @(posedge clk) begin
    cn_bank_d1    <= cn_read_word[BANK_W-1:0];
    dt_antenna_d1 <= dt_antenna;
    dt_bank_d1    <= dt_bank;
  end

  // port select by priority, shared by the four antennas
  // A bank that the detector reads takes the detector's address in every
  // antenna. The loader's read of that bank is refused then, so the other
  // antennas' words that it fetches are dropped.
  logic [NUM_BANKS-1:0]             bank_write;
  logic [NUM_BANKS-1:0][ADDR_W-1:0] bank_address;
  logic [NUM_ANT-1:0][63:0]         write_data;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_write[b] = cn_write_banks[b] | (cap_banks[b] & ~cn_read_banks[b]);
      if (cn_write_banks[b]) begin
        bank_address[b] = cn_write_word[WORD_W-1:BANK_W];
      end else if (cn_read_banks[b]) begin
        bank_address[b] = cn_read_word[WORD_W-1:BANK_W];
      end else if (cap_banks[b]) begin
        bank_address[b] = cap_word[WORD_W-1:BANK_W];
      end else if (dt_read && (dt_bank == BANK_W'(b))) begin
        bank_address[b] = dt_word[WORD_W-1:BANK_W];
      end else if (b < int'(ld_bank)) begin
        bank_address[b] = ld_address_next;
      end else begin
        bank_address[b] = ld_word[WORD_W-1:BANK_W];
      end
    end
  end

  // The capture and the cancel never write in one cycle, since the capture
  // only runs while the buffer is free, so one write word serves all banks.
  for (genvar a = 0; a < NUM_ANT; a++) begin : gen_write
    assign write_data[a] = cn_write ? cn_write_data[a] : cap_data[a];
  end

  // macros
  logic [NUM_ANT-1:0][NUM_BANKS-1:0][63:0] bank_data;

  for (genvar a = 0; a < NUM_ANT; a++) begin : gen_antenna
    for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
      logic ram_enable;

      // The ports select on the requests, not on the grants, so that the
      // grant logic stays off the macro pins. A refused loader request still
      // reads its free banks, and its data is dropped.
      assign ram_enable = wide_banks[b] | (dt_read & (dt_bank == BANK_W'(b)) & (dt_antenna == 2'(a)))
                          | (ld_read & ld_banks[b]);

      slsd_sram_256x64 u_ram (
        .clk       (clk),
        .enable    (ram_enable),
        .write     (bank_write[b]),
        .address   (bank_address[b]),
        .write_data(write_data[a]),
        .read_data (bank_data[a][b])
      );
    end

    // register the cancel's word
    always_ff @(posedge clk) begin
      cn_read_data[a] <= bank_data[a][cn_bank_d1];
    end

    // loader lanes in word order
    for (genvar i = 0; i < NUM_ENGINES; i++) begin : gen_lane
      logic [NUM_BANKS-1:0] lane_select;

      always_ff @(posedge clk) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          lane_select[b] <= (BANK_W'(ld_bank + BANK_W'(i)) == BANK_W'(b));
        end
      end

      always_comb begin
        ld_data[a][i] = '0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          ld_data[a][i] = ld_data[a][i] | ({64{lane_select[b]}} & bank_data[a][b]);
        end
      end
    end
  end

  // register the detector's word
  // Each antenna registers its own bank's word beside its memories, and the
  // antenna is chosen behind the registers. Chosen ahead of them, the word of
  // a memory at the far end of the arm crossed the arm within the cycle of the
  // memory's read.
  logic [NUM_ANT-1:0][63:0] dt_words;
  logic [1:0]               dt_antenna_d2;

  always_ff @(posedge clk) begin
    for (int a = 0; a < NUM_ANT; a++) begin
      dt_words[a] <= bank_data[a][dt_bank_d1];
    end
    dt_antenna_d2 <= dt_antenna_d1;
  end

  assign dt_data = dt_words[dt_antenna_d2];

  // request checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cn_read && cn_write && (cn_read_word[BANK_W-1:0] == cn_write_word[BANK_W-1:0])))
        else $error("rbuf: the cancel reads and writes bank %0d in one cycle", cn_read_word[BANK_W-1:0]);
      assert (!(cap_write && |(cap_banks & (cn_read_banks | cn_write_banks))))
        else $error("rbuf: a capture write to bank %0d meets the cancel and is lost", cap_word[BANK_W-1:0]);
      assert (!(cap_write && cn_write))
        else $error("rbuf: a capture write meets a cancel write");
    end
  end

  // one access per macro and cycle
  logic [NUM_BANKS-1:0] ld_taken;

  assign ld_taken = ld_grant ? ld_banks : '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert ($countones({cn_read_banks[b], cn_write_banks[b], cap_banks[b] & ~cn_read_banks[b] & ~cn_write_banks[b], dt_banks[b], ld_taken[b]}) <= 1)
          else $error("rbuf: bank %0d is accessed twice in one cycle", b);
      end
    end
  end

  // cancel write-back within six cycles of its read
  // Reads and write-backs are matched by word. Every write needs a read one to
  // six cycles before it, and every read six cycles ago needs a write since.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (cn_write) begin
        assert (($past(cn_read, 1) && $past(cn_read_word, 1) == cn_write_word)
             || ($past(cn_read, 2) && $past(cn_read_word, 2) == cn_write_word)
             || ($past(cn_read, 3) && $past(cn_read_word, 3) == cn_write_word)
             || ($past(cn_read, 4) && $past(cn_read_word, 4) == cn_write_word)
             || ($past(cn_read, 5) && $past(cn_read_word, 5) == cn_write_word)
             || ($past(cn_read, 6) && $past(cn_read_word, 6) == cn_write_word))
          else $error("rbuf: cancel write to word %0d without its read in the last six cycles", cn_write_word);
      end
      if ($past(cn_read, 6)) begin
        assert ((cn_write && cn_write_word == $past(cn_read_word, 6))
             || ($past(cn_write, 1) && $past(cn_write_word, 1) == $past(cn_read_word, 6))
             || ($past(cn_write, 2) && $past(cn_write_word, 2) == $past(cn_read_word, 6))
             || ($past(cn_write, 3) && $past(cn_write_word, 3) == $past(cn_read_word, 6))
             || ($past(cn_write, 4) && $past(cn_write_word, 4) == $past(cn_read_word, 6))
             || ($past(cn_write, 5) && $past(cn_write_word, 5) == $past(cn_read_word, 6)))
          else $error("rbuf: cancel word %0d not written back within six cycles of its read", $past(cn_read_word, 6));
      end
    end
  end

endmodule
