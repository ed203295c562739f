// Stand-alone check of fft_booth_digits and fft_multiplier against a * b, for the sizes fft_cmul uses and two small ones.
`timescale 1ps / 1ps

module fft_multiplier_tb;

  localparam int CONFIGS = 5;
  localparam int RANDOM_CASES = 200000;

  // widths in fft_cmul for 17-bit and 16-bit data, then two small exhaustive cases
  localparam int A_WIDTHS [CONFIGS] = '{18, 17, 17, 5, 6};
  localparam int B_WIDTHS [CONFIGS] = '{16, 17, 16, 5, 4};
  localparam int WIDTHS [CONFIGS] = '{34, 34, 33, 8, 9};

  int errors = 0;
  logic [CONFIGS-1:0] done = '0;

  // signed extremes and bit patterns of a given width
  function automatic void special_values(input int width, ref longint values [$]);
    longint low;
    longint high;
    longint alternate;
    longint pairs;
    low = -(longint'(1) << (width - 1));
    high = (longint'(1) << (width - 1)) - 1;
    alternate = 0;
    pairs = 0;
    for (int k = 0; k < width; k++) begin
      if (k % 2 == 1)
        alternate |= longint'(1) << k;
      if (k % 4 >= 2)
        pairs |= longint'(1) << k;
    end
    values = '{low, low + 1, -2, -1, 0, 1, 2, high - 1, high};
    for (int k = 0; k < 2; k++) begin
      values.push_back(wrap(width, alternate));
      values.push_back(wrap(width, ~alternate));
      values.push_back(wrap(width, pairs));
      values.push_back(wrap(width, ~pairs));
      alternate = alternate >> 1;
      pairs = pairs >> 1;
    end
  endfunction

  function automatic longint wrap(input int width, input longint value);
    longint shifted;
    shifted = value << (64 - width);
    return shifted >>> (64 - width);
  endfunction

  for (genvar n = 0; n < CONFIGS; n++) begin : g_config
    localparam int A_WIDTH = A_WIDTHS[n];
    localparam int B_WIDTH = B_WIDTHS[n];
    localparam int WIDTH = WIDTHS[n];
    localparam int DIGITS = (B_WIDTH + 1) / 2;

    logic signed [A_WIDTH-1:0] a;
    logic signed [B_WIDTH-1:0] b;
    logic [DIGITS-1:0]         one;
    logic [DIGITS-1:0]         two;
    logic [DIGITS-1:0]         negative;
    logic [WIDTH-1:0]          sum_row;
    logic [WIDTH-1:0]          carry_row;

    fft_booth_digits #(.B_WIDTH(B_WIDTH)) u_digits (
      .b        (b),
      .one      (one),
      .two      (two),
      .negative (negative)
    );

    fft_multiplier #(.A_WIDTH(A_WIDTH), .DIGITS(DIGITS), .WIDTH(WIDTH)) u_dut (
      .a         (a),
      .one       (one),
      .two       (two),
      .negative  (negative),
      .sum_row   (sum_row),
      .carry_row (carry_row)
    );

    task automatic apply(input longint a_value, input longint b_value);
      logic [WIDTH-1:0] expected;
      logic [WIDTH-1:0] total;
      a = A_WIDTH'(a_value);
      b = B_WIDTH'(b_value);
      #1;
      expected = WIDTH'(longint'(a) * longint'(b));
      total = sum_row + carry_row;
      if (total !== expected) begin
        if (errors < 20)
          $display("ERROR %0dx%0d: %0d * %0d gives %h, expected %h", A_WIDTH, B_WIDTH, a, b, total, expected);
        errors++;
      end
    endtask

    initial begin
      longint a_special [$];
      longint b_special [$];
      special_values(A_WIDTH, a_special);
      special_values(B_WIDTH, b_special);

      // every pair of extremes
      foreach (a_special[i])
        foreach (b_special[j])
          apply(a_special[i], b_special[j]);

      // exhaustive when small
      if (A_WIDTH + B_WIDTH <= 12) begin
        for (longint i = 0; i < (longint'(1) << A_WIDTH); i++)
          for (longint j = 0; j < (longint'(1) << B_WIDTH); j++)
            apply(i, j);
      end

      // random, with an extreme on one side about a quarter of the time
      for (int k = 0; k < RANDOM_CASES; k++) begin
        longint a_value;
        longint b_value;
        a_value = {$urandom, $urandom};
        b_value = {$urandom, $urandom};
        if ($urandom_range(7) == 0)
          a_value = a_special[$urandom_range(a_special.size() - 1)];
        if ($urandom_range(7) == 0)
          b_value = b_special[$urandom_range(b_special.size() - 1)];
        apply(a_value, b_value);
      end

      done[n] = 1'b1;
    end
  end

  initial begin
    wait (&done);
    if (errors == 0)
      $display("PASS fft_multiplier");
    else
      $display("FAIL fft_multiplier: %0d errors", errors);
    $finish;
  end

endmodule
