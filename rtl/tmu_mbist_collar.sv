module tmu_mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_write_address,
  input  logic [7:0]  bist_read_address,
  input  logic        bist_write_value,
  input  logic        bist_expect_value,
  input  logic        bist_clear,
  output logic        sram_bist_enable,
  output logic        sram_bist_write_enable,
  output logic [7:0]  sram_bist_write_address,
  output logic [31:0] sram_bist_write_data,
  output logic        sram_bist_read_enable,
  output logic [7:0]  sram_bist_read_address,
  input  logic [31:0] capture_low,
  input  logic [31:0] capture_high,
  output logic [1:0]  fail
);

  logic        write_value;
  logic        expect_at_pins;
  logic        read_returning;
  logic        expect_returning;
  logic        read_captured;
  logic        expect_captured;
  logic [31:0] expect_word;
  logic [1:0]  mismatch;

  // macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_enable <= 1'b0;
      sram_bist_write_enable <= 1'b0;
      sram_bist_write_address <= '0;
      write_value <= 1'b0;
      sram_bist_read_enable <= 1'b0;
      sram_bist_read_address <= '0;
    end else begin
      sram_bist_enable <= bist_enable;
      sram_bist_write_enable <= bist_write;
      sram_bist_write_address <= bist_write_address;
      write_value <= bist_write_value;
      sram_bist_read_enable <= bist_read;
      sram_bist_read_address <= bist_read_address;
    end
  end

  assign sram_bist_write_data = {32{write_value}};

  // expected value follows the read to the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_at_pins <= 1'b0;
      read_returning <= 1'b0;
      expect_returning <= 1'b0;
      read_captured <= 1'b0;
      expect_captured <= 1'b0;
    end else begin
      expect_at_pins <= bist_expect_value;
      read_returning <= sram_bist_read_enable;
      expect_returning <= expect_at_pins;
      read_captured <= read_returning;
      expect_captured <= expect_returning;
    end
  end

  // compare and sticky fail
  assign expect_word = {32{expect_captured}};
  assign mismatch[0] = read_captured && (capture_low != expect_word);
  assign mismatch[1] = read_captured && (capture_high != expect_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 2'b00;
    end else if (bist_clear) begin
      fail <= 2'b00;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule
