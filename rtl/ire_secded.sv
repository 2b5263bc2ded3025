// extended Hamming code over codeword positions 1 to 127. Check bit i (i = 0..6) sits at position 2**i and covers
// every position with bit i set. Data bit k sits at the k-th position that is not a power of two, so data[0] is at
// position 3, data[1] at 5, data[2] at 6 and data[119] at 127. Check bit 7 is the parity of all 120 data and 7 check
// bits, so that the whole 128-bit word has even parity.
module ire_secded
  import ire_pkg::*;
(
  input  logic [EP_DATA_W-1:0]  enc_data,
  output logic [EP_CHECK_W-1:0] enc_check,

  input  logic [EP_WORD_W-1:0]  syn_word,
  output logic [EP_CHECK_W-1:0] syn_out,

  input  logic [EP_WORD_W-1:0]  cor_word,
  input  logic [EP_CHECK_W-1:0] cor_syndrome,
  output logic [EP_DATA_W-1:0]  cor_data,
  output logic                  cor_single,
  output logic                  cor_double
);

  function automatic int floor_log2(input int value);
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if ((value >> bit_index) != 0) begin
        result = bit_index;
      end
    end
    return result;
  endfunction

  function automatic bit is_power_of_two(input int value);
    return (value & (value - 1)) == 0;
  endfunction

  function automatic int data_index(input int position);
    return position - 2 - floor_log2(position);
  endfunction

  // encode
  always_comb begin
    enc_check = '0;
    for (int position = 3; position < 128; position++) begin
      if (!is_power_of_two(position)) begin
        for (int i = 0; i < 7; i++) begin
          if (((position >> i) & 1) != 0) begin
            enc_check[i] = enc_check[i] ^ enc_data[data_index(position)];
          end
        end
      end
    end
    enc_check[7] = (^enc_data) ^ (^enc_check[6:0]);
  end

  // syndrome
  always_comb begin
    syn_out = '0;
    for (int position = 3; position < 128; position++) begin
      if (!is_power_of_two(position)) begin
        for (int i = 0; i < 7; i++) begin
          if (((position >> i) & 1) != 0) begin
            syn_out[i] = syn_out[i] ^ syn_word[data_index(position)];
          end
        end
      end
    end
    for (int i = 0; i < 7; i++) begin
      syn_out[i] = syn_out[i] ^ syn_word[EP_DATA_W+i];
    end
    syn_out[7] = ^syn_word;
  end

  // correction
  always_comb begin
    cor_data = cor_word[EP_DATA_W-1:0];
    for (int position = 3; position < 128; position++) begin
      if (!is_power_of_two(position)) begin
        if (cor_syndrome[7] && cor_syndrome[6:0] == 7'(position)) begin
          cor_data[data_index(position)] = !cor_word[data_index(position)];
        end
      end
    end
    cor_single = cor_syndrome[7];
    cor_double = !cor_syndrome[7] && cor_syndrome[6:0] != 7'd0;
  end

endmodule
