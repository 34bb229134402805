// Top bench reference functions
package pse_top_reference;

  localparam int SET_BEATS = 4096;
  localparam int DEPTHS = 512;

  typedef struct packed {
    logic        hit;
    logic [8:0]  depth;
    logic [31:0] rotated_i;
    logic [31:0] rotated_q;
  } update_t;

  int quarter_wave [256];

  // Fill the quarter-wave table
  function automatic void build_quarter_wave();
    real turn;
    for (int k = 0; k < 256; k++) begin
      turn = 2.0 * 3.14159265358979323846 * (real'(k) + 0.5) / 1024.0;
      quarter_wave[k] = int'($floor(16383.0 * $sin(turn) + 0.5));
    end
  endfunction

  // Make one sample of the standard stream
  function automatic logic [31:0] sample_word(int set_number, int index, int angle, int channel);
    logic [31:0] x;
    x = 32'(((set_number * 512 + index) * 16 + angle) * 16 + channel + 1);
    repeat (2) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
    end
    return x;
  endfunction

  // Place and rotate one sample
  function automatic update_t contribution(logic [38:0] entry, logic [6:0] aperture, int index,
                                           logic [31:0] sample);
    update_t result;
    longint start;
    longint slope;
    longint position;
    longint sample_i;
    longint sample_q;
    longint sine;
    longint cosine;
    longint rotated_i;
    longint rotated_q;
    int phase;
    int quadrant;
    int offset;

    start = longint'(entry[38:18]);
    if (entry[38]) start = start - (longint'(1) << 21);
    slope = longint'(entry[17:0]);
    position = start * 32 + slope * longint'(index);

    result = '0;
    if (position < 0 || position >= (longint'(DEPTHS) << 16) || index < 4 * int'(aperture)) return result;

    phase = int'((position >> 6) & 1023);
    quadrant = phase >> 8;
    offset = phase & 255;
    case (quadrant)
      0: begin sine = quarter_wave[offset]; cosine = quarter_wave[255 - offset]; end
      1: begin sine = quarter_wave[255 - offset]; cosine = -quarter_wave[offset]; end
      2: begin sine = -quarter_wave[offset]; cosine = -quarter_wave[255 - offset]; end
      default: begin sine = -quarter_wave[255 - offset]; cosine = quarter_wave[offset]; end
    endcase

    sample_i = longint'(signed'(sample[15:0]));
    sample_q = longint'(signed'(sample[31:16]));
    rotated_i = (sample_i * cosine - sample_q * sine + 4) >>> 3;
    rotated_q = (sample_i * sine + sample_q * cosine + 4) >>> 3;

    result.hit = 1'b1;
    result.depth = 9'(position >> 16);
    result.rotated_i = 32'(rotated_i);
    result.rotated_q = 32'(rotated_q);
    return result;
  endfunction

  // Mark the first and the last beat of a set as {out_first, out_last}
  function automatic logic [1:0] beat_marks(int beat);
    return {beat == 0, beat == SET_BEATS - 1};
  endfunction

  // Encode a law entry from depth words
  function automatic logic [38:0] law_entry(real start, real slope);
    logic [20:0] start_field;
    logic [17:0] slope_field;
    start_field = 21'($rtoi($floor(start * 2048.0 + 0.5)));
    slope_field = 18'($rtoi($floor(slope * 65536.0 + 0.5)));
    return {start_field, slope_field};
  endfunction

  // Build the input beats
  function automatic logic [143:0] data_beat(int set_number, int index, int angle, int group);
    logic [143:0] beat;
    beat = '0;
    beat[142:141] = 2'(group);
    beat[140:137] = 4'(angle);
    beat[136:128] = 9'(index);
    for (int k = 0; k < 4; k++) beat[32 * k +: 32] = sample_word(set_number, index, angle, 4 * group + k);
    return beat;
  endfunction

  function automatic logic [143:0] junk_config(logic [2:0] opcode);
    logic [143:0] beat;
    for (int k = 0; k < 4; k++) beat[32 * k +: 32] = $urandom;
    beat[143:128] = 16'($urandom);
    beat[143] = 1'b1;
    beat[142:140] = opcode;
    return beat;
  endfunction

  function automatic logic [143:0] preset_beat(int address, int count, logic [38:0] entries [3]);
    logic [143:0] beat;
    beat = junk_config(3'd1);
    beat[138:128] = 11'(address);
    beat[121:120] = 2'(count);
    for (int k = 0; k < count; k++) beat[39 * k +: 39] = entries[k];
    return beat;
  endfunction

  function automatic logic [143:0] aperture_beat(logic [6:0] apertures [16]);
    logic [143:0] beat;
    beat = junk_config(3'd2);
    for (int c = 0; c < 16; c++) beat[7 * c +: 7] = apertures[c];
    return beat;
  endfunction

  function automatic logic [143:0] angles_beat(int angles);
    logic [143:0] beat;
    beat = junk_config(3'd3);
    beat[3:0] = 4'(angles - 1);
    return beat;
  endfunction

  function automatic logic [143:0] select_beat(int preset);
    logic [143:0] beat;
    beat = junk_config(3'd4);
    beat[2:0] = 3'(preset);
    return beat;
  endfunction

  function automatic logic [143:0] clear_beat();
    return junk_config(3'd5);
  endfunction

endpackage
