module line_gen_rate;

  localparam int ERRORS_SHOWN = 6;
  localparam int IDLE_LIMIT = 32;
  localparam int TAIL_CYCLES = 4;
  localparam longint LAST_BYTE = 'h1FFFF;

  typedef struct {
    string  name;
    int     stream;
    int     tag;
    int     length;
    int     address;
    int     x_count;
    int     y_count;
    int     z_count;
    int     y_stride;
    int     z_stride;
    bit     random_space;
  } fill_case;

  typedef struct {
    int         line;
    bit [127:0] mask;
    longint     row_start;
  } line_entry;

  // the delays carry no time unit, since the RTL declares none
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [2:0]   start_stream = '0;
  logic [7:0]   start_tag = '0;
  logic [4:0]   start_length = '0;
  logic [16:0]  start_address = '0;
  logic [16:0]  start_x_last = '0;
  logic [11:0]  start_y_count = '0;
  logic [11:0]  start_z_count = '0;
  logic [16:0]  start_y_stride = '0;
  logic [16:0]  start_z_stride = '0;
  logic [127:0] start_value = '0;
  logic         line_space = 1'b0;

  // The generator sees line_space as the bench draws it. With LINE_GEN_RATE_HIDE_SPACE it is withheld from the
  // generator in every fifth cycle while the bench still counts it as space, so that every case must show gaps.
  logic [2:0]   hide_count = '0;
  always @(posedge clk)
    hide_count <= (hide_count == 3'd4) ? 3'd0 : hide_count + 3'd1;
`ifdef LINE_GEN_RATE_HIDE_SPACE
  wire          dut_space = line_space & (hide_count != 3'd4);
`else
  wire          dut_space = line_space;
`endif

  wire          idle;
  wire [2:0]    stream;
  wire          stop_valid;
  wire [7:0]    stop_tag;
  wire          line_valid;
  wire [9:0]    line_address;
  wire [1023:0] line_data;
  wire [127:0]  line_mask;
  wire          line_partial;

  l2f_line_gen u_line_gen (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .start          (start),
    .start_stream   (start_stream),
    .start_tag      (start_tag),
    .start_length   (start_length),
    .start_address  (start_address),
    .start_x_last   (start_x_last),
    .start_y_count  (start_y_count),
    .start_z_count  (start_z_count),
    .start_y_stride (start_y_stride),
    .start_z_stride (start_z_stride),
    .start_value    (start_value),
    .idle           (idle),
    .stream         (stream),
    .stop_valid     (stop_valid),
    .stop_tag       (stop_tag),
    .line_space     (dut_space),
    .line_valid     (line_valid),
    .line_address   (line_address),
    .line_data      (line_data),
    .line_mask      (line_mask),
    .line_partial   (line_partial)
  );

  // reference lines of one descriptor
  line_entry expected[$];
  bit        expected_stop;

  function automatic void expand(fill_case fill);
    longint    row_start;
    longint    row_end;
    line_entry entry;

    expected.delete();
    expected_stop = 1'b0;
    for (int z = 0; z < fill.z_count; z++) begin
      for (int y = 0; y < fill.y_count; y++) begin
        row_start = longint'(fill.address) + longint'(y) * fill.y_stride + longint'(z) * fill.z_stride;
        row_end = row_start + fill.x_count - 1;
        if (row_end > LAST_BYTE) begin
          expected_stop = 1'b1;
          return;
        end
        for (longint line = row_start >> 7; line <= row_end >> 7; line++) begin
          entry.line = int'(line);
          entry.row_start = row_start;
          for (int b = 0; b < 128; b++)
            entry.mask[b] = (line * 128 + b >= row_start) && (line * 128 + b <= row_end);
          expected.push_back(entry);
        end
      end
    end
  endfunction

  function automatic bit [127:0] fill_value(int index);
    bit [127:0] value;
    for (int j = 0; j < 16; j++)
      value[8*j +: 8] = 8'(j * 37 + index * 11 + 1);
    return value;
  endfunction

  // line_space pattern
  logic [15:0] lfsr = 16'hACE1;

  function automatic logic next_space(bit random_space);
    if (!random_space)
      return 1'b1;
    lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
    return lfsr[1:0] != 2'b00;
  endfunction

  // the queue head moves on once the start is taken, so the fields hold other values after the start cycle
  task automatic scramble_fields();
    start_stream = 3'($urandom);
    start_tag = 8'($urandom);
    start_length = 5'($urandom_range(1, 16));
    start_address = 17'($urandom);
    start_x_last = 17'($urandom);
    start_y_count = 12'($urandom);
    start_z_count = 12'($urandom);
    start_y_stride = 17'($urandom);
    start_z_stride = 17'($urandom);
    start_value = {$urandom, $urandom, $urandom, $urandom};
  endtask

  string case_name;
  int    case_errors;
  int    failed_cases = 0;

  function automatic void report(string message);
    case_errors++;
    if (case_errors <= ERRORS_SHOWN)
      $display("line_gen_rate: %s %s", case_name, message);
  endfunction

  function automatic void check_data(line_entry entry, bit [127:0] value, int length);
    longint offset;
    logic [7:0] want;
    for (int b = 0; b < 128; b++) begin
      if (entry.mask[b]) begin
        offset = longint'(entry.line) * 128 + b - entry.row_start;
        want = value[8 * (offset % length) +: 8];
        if (line_data[8*b +: 8] !== want) begin
          report($sformatf("line 0x%03h byte %0d data 0x%02h, expected 0x%02h", entry.line, b, line_data[8*b +: 8], want));
          return;
        end
      end
    end
  endfunction

  task automatic run_case(fill_case fill, int index);
    bit [127:0] value = fill_value(index);
    line_entry  entry;
    int         seen = 0;
    int         stops = 0;
    int         space_count = 0;
    int         space_at_last = 0;
    int         gaps = 0;
    int         cycle = 0;
    int         done_cycle = -1;
    int         idle_cycle = -1;
    int         limit;

    case_name = fill.name;
    case_errors = 0;
    expand(fill);
`ifdef LINE_GEN_RATE_DROP
    if (fill.name == "one_line_rows")
      expected.delete(5);
`endif
    limit = 100 + 8 * expected.size();

    @(posedge clk);
    #1;
    start = 1'b1;
    start_stream = 3'(fill.stream);
    start_tag = 8'(fill.tag);
    start_length = 5'(fill.length);
    start_address = 17'(fill.address);
    start_x_last = 17'(fill.x_count - 1);
    start_y_count = 12'(fill.y_count);
    start_z_count = 12'(fill.z_count);
    start_y_stride = 17'(fill.y_stride);
    start_z_stride = 17'(fill.z_stride);
    start_value = value;
    line_space = next_space(fill.random_space);

    forever begin
      @(negedge clk);

      // lines against the reference
      if (line_valid === 1'b1) begin
        if (line_space !== 1'b1)
          report($sformatf("line %0d address 0x%03h without line_space", seen, line_address));
        if (stream !== 3'(fill.stream))
          report($sformatf("line %0d stream %0d, expected %0d", seen, stream, fill.stream));
        if (seen >= expected.size()) begin
          report($sformatf("line %0d address 0x%03h mask %032h unexpected", seen, line_address, line_mask));
        end
        else begin
          entry = expected[seen];
          if (line_address !== 10'(entry.line) || line_mask !== entry.mask)
            report($sformatf("line %0d address 0x%03h mask %032h, expected address 0x%03h mask %032h",
                             seen, line_address, line_mask, entry.line, entry.mask));
          else if (line_partial !== (entry.mask != '1))
            report($sformatf("line %0d address 0x%03h partial %b, expected %b", seen, line_address, line_partial,
                             entry.mask != '1));
          else
            check_data(entry, value, fill.length);
        end
        seen++;
      end
      else if (line_valid !== 1'b0) begin
        report($sformatf("line_valid unknown in cycle %0d", cycle));
      end

      // cycles without a line, from the first line to the last
      if (seen > 0 && line_space === 1'b1)
        space_count++;
      if (line_valid === 1'b1)
        space_at_last = space_count;

      // footprint stop
      if (stop_valid === 1'b1) begin
        stops++;
        if (stops > int'(expected_stop))
          report($sformatf("stop_valid pulse %0d, expected %0d", stops, int'(expected_stop)));
        if (stop_tag !== 8'(fill.tag) || stream !== 3'(fill.stream))
          report($sformatf("stop tag 0x%02h stream %0d, expected tag 0x%02h stream %0d", stop_tag, stream, fill.tag,
                           fill.stream));
      end
      else if (stop_valid !== 1'b0) begin
        report($sformatf("stop_valid unknown in cycle %0d", cycle));
      end

      // end of the descriptor
      if (done_cycle < 0 && seen >= expected.size() && stops >= int'(expected_stop))
        done_cycle = cycle;
      if (idle_cycle >= 0 && idle !== 1'b1)
        report($sformatf("idle fell in cycle %0d with no start", cycle));
      if (done_cycle >= 0 && idle_cycle < 0 && idle === 1'b1)
        idle_cycle = cycle;
      if (idle_cycle >= 0 && cycle >= idle_cycle + TAIL_CYCLES)
        break;
      if (done_cycle >= 0 && idle_cycle < 0 && cycle > done_cycle + IDLE_LIMIT) begin
        report($sformatf("idle still low %0d cycles after the last line", IDLE_LIMIT));
        break;
      end
      if (done_cycle < 0 && cycle > limit) begin
        report($sformatf("%0d of %0d lines and %0d of %0d stops after %0d cycles", seen, expected.size(), stops,
                         int'(expected_stop), cycle));
        break;
      end

      @(posedge clk);
      #1;
      start = 1'b0;
      scramble_fields();
      line_space = next_space(fill.random_space);
      cycle++;
    end

    if (seen != expected.size())
      report($sformatf("lines %0d, expected %0d", seen, expected.size()));
    if (stops != int'(expected_stop))
      report($sformatf("stop_valid pulses %0d, expected %0d", stops, int'(expected_stop)));

    // every cycle with line_space from the first line to the last carries a line, whether line_space is held high
    // or drawn at random
    if (seen > 0)
      gaps = space_at_last - seen;
    $display("line_gen_rate: %s lines %0d gaps %0d errors %0d", fill.name, seen, gaps, case_errors);
    if (case_errors > 0 || gaps > 0)
      failed_cases++;
    line_space = 1'b1;
  endtask

  fill_case cases[$];
  int       steady_cases;

  initial begin
    // name, stream, tag, length, address, X, Y, Z, Y stride, Z stride, random line_space
    cases.push_back('{"one_line_rows", 0, 'h11, 16, 'h00000, 128, 32, 1, 128, 0, 0});
    cases.push_back('{"two_line_rows", 1, 'h12, 16, 'h02000, 256, 16, 1, 256, 0, 0});
    cases.push_back('{"half_line_rows", 2, 'h13, 16, 'h04020, 64, 16, 1, 128, 0, 0});
    cases.push_back('{"ragged_rows", 3, 'h14, 16, 100, 200, 7, 1, 300, 0, 0});
    cases.push_back('{"one_row_planes", 0, 'h15, 16, 'h06000, 128, 1, 12, 0, 128, 0});
    cases.push_back('{"overlapping_rows", 1, 'h16, 5, 'h08010, 100, 3, 4, 40, 200, 0});
    cases.push_back('{"footprint_stop_row", 2, 'h17, 16, 'h1E400, 'h500, 8, 2, 'h600, 'h10, 0});
    cases.push_back('{"footprint_stop_plane", 3, 'h18, 16, 'h1F000, 'h100, 2, 4, 'h100, 'h700, 0});
    cases.push_back('{"footprint_stop_first", 4, 'h19, 16, 'h1FF80, 'h81, 3, 1, 'h80, 0, 0});
    cases.push_back('{"memset", 5, 'h1A, 16, 'h0A000, 2560, 1, 1, 0, 0, 0});
    cases.push_back('{"memset_ragged", 0, 'h1B, 9, 'h0B03C, 2500, 1, 1, 0, 0, 0});
    cases.push_back('{"length_3", 1, 'h1C, 3, 'h0C000, 128, 8, 1, 128, 0, 0});
    cases.push_back('{"length_7", 2, 'h1D, 7, 'h0D000, 128, 8, 1, 256, 0, 0});
    cases.push_back('{"length_12", 3, 'h1E, 12, 'h0E000, 128, 4, 3, 128, 1024, 0});
    cases.push_back('{"random_space", 4, 'h1F, 16, 100, 300, 5, 3, 512, 4096, 1});

    // every shape once more with line_space drawn at random
    steady_cases = cases.size();
    for (int index = 0; index < steady_cases; index++) begin
      fill_case random_case;
      if (cases[index].random_space)
        continue;
      random_case = cases[index];
      random_case.name = {cases[index].name, "_random"};
      random_case.random_space = 1'b1;
      cases.push_back(random_case);
    end

    scramble_fields();
    line_space = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int wait_cycles = 0; idle !== 1'b1; wait_cycles++) begin
      if (wait_cycles > IDLE_LIMIT)
        $fatal(1, "line_gen_rate: idle low %0d cycles after reset", IDLE_LIMIT);
      @(posedge clk);
      #1;
    end

    foreach (cases[index])
      run_case(cases[index], index);

    if (failed_cases == 0) begin
      $display("line_gen_rate: PASS");
    end
    else begin
      $display("line_gen_rate: FAIL");
      $fatal(1, "line_gen_rate: %0d of %0d cases failed", failed_cases, cases.size());
    end
    $finish;
  end

endmodule
