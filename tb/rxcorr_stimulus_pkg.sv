`timescale 1ns/1ps
package rxcorr_stimulus_pkg;

  // ECHOES
  typedef struct {
    int start;                                  // sample at which the beam sees the first chip
    int amplitude;
    int phase;                                  // carrier phase, 0 to 3
    int code [16];
    int lead [8];                               // samples by which each channel sees it earlier
  } echo_t;

  // Chips in order of transmission that the correlator branch matches for these weights.
  function automatic void golay_code(bit [3:0] weights, bit second, output int code [16]);
    int a [16];
    int b [16];
    int a_next [16];
    int b_next [16];
    int step;
    int sign;
    for (int j = 0; j < 16; j++) begin
      a[j] = j == 0 ? 1 : 0;
      b[j] = a[j];
    end
    for (int k = 0; k < 4; k++) begin
      step = 1 << k;
      sign = weights[k] ? -1 : 1;
      for (int j = 0; j < 16; j++) begin
        a_next[j] = (j >= step ? a[j - step] : 0) + sign * b[j];
        b_next[j] = (j >= step ? a[j - step] : 0) - sign * b[j];
      end
      a = a_next;
      b = b_next;
    end
    for (int m = 0; m < 16; m++)
      code[m] = second ? b[15 - m] : a[15 - m];
  endfunction

  class echo_source;

    echo_t echoes [$];
    int noise;
    bit [31:0] state;

    function new();
      noise = 0;
      state = 32'h1234_5679;
    endfunction

    function void clear();
      echoes.delete();
    endfunction

    function void add(int start, int amplitude, int phase, bit [3:0] weights, bit second,
                      int lead [8]);
      echo_t echo;
      echo.start = start;
      echo.amplitude = amplitude;
      echo.phase = phase;
      echo.lead = lead;
      golay_code(weights, second, echo.code);
      echoes.push_back(echo);
    endfunction

    function int random_noise();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (noise == 0)
        return 0;
      return int'(state % (2 * noise + 1)) - noise;
    endfunction

    // ADC word for sample n; echoes that have passed every channel are dropped.
    function bit [95:0] sample(int n, bit quiet);
      bit [95:0] word;
      int value;
      int offset;
      int carrier [4] = '{1, 1, -1, -1};
      for (int c = 0; c < 8; c++) begin
        value = quiet ? 0 : random_noise();
        foreach (echoes[e]) begin
          offset = n + echoes[e].lead[c] - echoes[e].start;
          if (offset >= 0 && offset < 64)
            value += echoes[e].amplitude * echoes[e].code[offset / 4]
                     * carrier[(offset + echoes[e].phase) % 4];
        end
        if (value > 2047)
          value = 2047;
        if (value < -2048)
          value = -2048;
        word[12 * c +: 12] = value[11:0];
      end
      for (int e = echoes.size() - 1; e >= 0; e--)
        if (n - echoes[e].start >= 64)
          echoes.delete(e);
      return word;
    endfunction

  endclass

endpackage
