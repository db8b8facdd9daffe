module mfib_part_bucket_store #(
  parameter int ENTRIES_PER_BUCKET = 16
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              reset,
  input  logic                              lookup,
  input  logic                              pivot_found,
  input  logic [5:0]                        pivot_bucket,
  input  logic                              entry_read,
  input  logic                              entry_write,
  input  logic [9:0]                        entry_index,
  input  logic [159:0]                      write_entry,
  input  logic                              capture,
  output logic [5:0]                        access_bucket,
  output logic [160*ENTRIES_PER_BUCKET-1:0] bucket_data
);

  localparam int Slots    = ENTRIES_PER_BUCKET;
  localparam int UsedBits = 160 * Slots;
  localparam int Macros   = (5 * Slots + 7) / 8;

  logic              sweep_active;
  logic [5:0]        sweep_address;
  logic              write_pending;
  logic [Macros-1:0] write_macros;
  logic [Slots-1:0]  write_select;
  logic [Slots-1:0]  write_keep;
  logic [Macros-1:0] entry_macros;
  logic              use_pivot;
  logic [5:0]        other_address;
  logic [5:0]        address;
  logic [Macros-1:0] chip_enable;
  logic [Macros-1:0] write_enable;

  // macros that hold a slot
  function automatic logic [Macros-1:0] slot_macros(input logic [3:0] slot);
    int first_bit;
    first_bit = 160 * int'(slot);
    for (int macro = 0; macro < Macros; macro++) begin
      slot_macros[macro] = first_bit <= 256 * macro + 255 && first_bit + 159 >= 256 * macro;
    end
  endfunction

  assign entry_macros = slot_macros(entry_index[3:0]);

  // zero sweep after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active  <= 1'b1;
      sweep_address <= '0;
    end else begin
      sweep_active  <= sweep_active && sweep_address != 6'd63;
      sweep_address <= sweep_address + 6'(sweep_active);
    end
  end

  // address, with the pivot encoder last because it is the latest
  always_comb begin
    if (write_pending) begin
      other_address = access_bucket;
    end else if (sweep_active) begin
      other_address = sweep_address;
    end else begin
      other_address = entry_index[9:4];
    end
  end

  assign use_pivot = lookup && !write_pending && !sweep_active;
  assign address   = use_pivot ? pivot_bucket : other_address;

  // the reset also stops a write in flight
  for (genvar macro = 0; macro < Macros; macro++) begin : g_enable
    assign write_enable[macro] = !reset && (sweep_active || write_macros[macro]);
    assign chip_enable[macro]  = !reset && (sweep_active || write_macros[macro] || (lookup && pivot_found)
                                            || ((entry_read || entry_write) && entry_macros[macro]));
  end

  always_ff @(posedge clk) begin
    access_bucket <= address;
  end

  // write back in the slot after an entry write
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      write_macros  <= '0;
      write_select  <= '0;
      write_keep    <= '0;
    end else begin
      write_pending <= entry_write;
      write_macros  <= entry_write ? entry_macros : '0;
      for (int slot = 0; slot < Slots; slot++) begin
        write_select[slot] <= entry_write && entry_index[3:0] == 4'(slot);
        write_keep[slot]   <= entry_write && entry_index[3:0] != 4'(slot);
      end
    end
  end

  // macros and bucket data register
  for (genvar macro = 0; macro < Macros; macro++) begin : g_macro
    localparam int MacroBits = UsedBits - 256 * macro < 256 ? UsedBits - 256 * macro : 256;

    // the last macro is partly used at some bucket sizes
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0]         read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [255:0]         write_data;
    logic                 data_clk;
    logic [MacroBits-1:0] data_q;

    for (genvar column = 0; column < 256; column++) begin : g_column
      localparam int WordBit = 256 * macro + column;

      if (WordBit < UsedBits) begin : g_used
        assign write_data[column] = (write_select[WordBit / 160] && write_entry[WordBit % 160])
                                    || (write_keep[WordBit / 160] && read_data[column]);
      end else begin : g_spare
        assign write_data[column] = 1'b0;
      end
    end

    mfib_bucket_ram u_ram (
      .clk          (clk),
      .chip_enable  (chip_enable[macro]),
      .write_enable (write_enable[macro]),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data)
    );

    mfib_icg u_data_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= read_data[MacroBits-1:0];
    end

    assign bucket_data[256*macro +: MacroBits] = data_q;
  end

endmodule
