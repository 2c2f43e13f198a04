module l2f_line_gen (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_mode,
  input  wire          start,
  input  wire [2:0]    start_stream,
  input  wire [7:0]    start_tag,
  input  wire [4:0]    start_length,
  input  wire [16:0]   start_address,
  input  wire [16:0]   start_x_last,
  input  wire [11:0]   start_y_count,
  input  wire [11:0]   start_z_count,
  input  wire [16:0]   start_y_stride,
  input  wire [16:0]   start_z_stride,
  input  wire [127:0]  start_value,
  output wire          idle,
  output wire [2:0]    stream,
  output wire          stop_valid,
  output wire [7:0]    stop_tag,
  input  wire          line_space,
  output wire          line_valid,
  output wire [9:0]    line_address,
  output wire [1023:0] line_data,
  output wire [127:0]  line_mask,
  output wire          line_partial
);

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_BUILD = 2'd1;
  localparam [1:0] STATE_ROW = 2'd2;
  localparam [1:0] STATE_LINES = 2'd3;

  reg [1:0] state;
  reg [3:0] build_count;

  wire building = state == STATE_BUILD;
  wire build_done = building & (build_count == 4'd8);
  wire row_setup = state == STATE_ROW;
  wire line_write = (state == STATE_LINES) & line_space;

  // descriptor
  wire descriptor_clk;

  reg [2:0]  descriptor_stream;
  reg [7:0]  descriptor_tag;
  reg [4:0]  length;
  reg [16:0] x_last;
  reg [11:0] y_count;
  reg [16:0] y_stride;
  reg [16:0] z_stride;

  l2f_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (descriptor_clk)
  );

  always @(posedge descriptor_clk) begin
    descriptor_stream <= start_stream;
    descriptor_tag <= start_tag;
    length <= start_length;
    x_last <= start_x_last;
    y_count <= start_y_count;
    y_stride <= start_y_stride;
    z_stride <= start_z_stride;
  end

  // remainders of the start address and strides by the length, one bit per cycle
  reg [6:0]  address_remainder;
  reg [6:0]  y_remainder;
  reg [6:0]  z_remainder;
  reg [10:0] divisor;

  wire divide_step = building & (build_count < 4'd7);

  always @(posedge clk) begin
    if (start) begin
      address_remainder <= start_address[6:0];
      y_remainder <= start_y_stride[6:0];
      z_remainder <= start_z_stride[6:0];
      divisor <= {start_length, 6'b0};
    end
    else if (divide_step) begin
      if ({4'b0, address_remainder} >= divisor)
        address_remainder <= address_remainder - divisor[6:0];
      if ({4'b0, y_remainder} >= divisor)
        y_remainder <= y_remainder - divisor[6:0];
      if ({4'b0, z_remainder} >= divisor)
        z_remainder <= z_remainder - divisor[6:0];
      divisor <= {1'b0, divisor[10:1]};
    end
  end

  // 128 mod length, and its negative mod length
  reg [3:0] line_step;
  reg [3:0] wrap_step;

  always @(posedge clk) begin
    if (building) begin
      case (length)
        5'd3:    line_step <= 4'd2;
        5'd5:    line_step <= 4'd3;
        5'd6:    line_step <= 4'd2;
        5'd7:    line_step <= 4'd2;
        5'd9:    line_step <= 4'd2;
        5'd10:   line_step <= 4'd8;
        5'd11:   line_step <= 4'd7;
        5'd12:   line_step <= 4'd8;
        5'd13:   line_step <= 4'd11;
        5'd14:   line_step <= 4'd2;
        5'd15:   line_step <= 4'd8;
        default: line_step <= 4'd0;
      endcase
      case (length)
        5'd3:    wrap_step <= 4'd1;
        5'd5:    wrap_step <= 4'd2;
        5'd6:    wrap_step <= 4'd4;
        5'd7:    wrap_step <= 4'd5;
        5'd9:    wrap_step <= 4'd7;
        5'd10:   wrap_step <= 4'd2;
        5'd11:   wrap_step <= 4'd4;
        5'd12:   wrap_step <= 4'd4;
        5'd13:   wrap_step <= 4'd2;
        5'd14:   wrap_step <= 4'd12;
        5'd15:   wrap_step <= 4'd7;
        default: wrap_step <= 4'd0;
      endcase
    end
  end

  // (a + b) mod length for a and b below length
  function [3:0] phase_add;
    input [3:0] a;
    input [3:0] b;
    input [4:0] period;
    reg   [4:0] sum;
    begin
      sum = {1'b0, a} + {1'b0, b};
      if (sum >= period)
        phase_add = sum[3:0] - period[3:0];
      else
        phase_add = sum[3:0];
    end
  endfunction

  // stride steps with the wrap past a multiple of 128 folded in, so a row step is one modular add
  reg [3:0] y_wrap_step;
  reg [3:0] z_wrap_step;

  always @(posedge clk) begin
    if (building) begin
      y_wrap_step <= phase_add(y_remainder[3:0], wrap_step, length);
      z_wrap_step <= phase_add(z_remainder[3:0], wrap_step, length);
    end
  end

  // line position within the row, loaded from the row registers
  reg [9:0] line;
  reg [9:0] last_line;
  reg [6:0] start_byte;
  reg [6:0] end_byte;
  reg [3:0] phase;
  reg       first_of_row;
  reg       last_of_row;

  // row and plane starts, each with its (start mod 128) mod length
  reg [17:0] row_start;
  reg [3:0]  row_phase;
  reg [18:0] row_end;
  reg [17:0] plane_start;
  reg [18:0] plane_end;
  reg [3:0]  plane_phase;
  reg [11:0] rows_left;
  reg [11:0] planes_left;
  reg        last_row;

  // next row and plane, from the registers of the row that the line position loads next, so that a row can follow
  // the previous row's last line in the next cycle
  reg        end_setup;

  always @(posedge clk) begin
    end_setup <= start | (end_setup & (build_count != 4'd7));
  end

  wire [16:0] row_step = end_setup ? x_last : y_stride;
  wire [17:0] next_row_start = row_start + {1'b0, row_step};
  wire [18:0] next_row_end = row_end + {2'b0, y_stride};
  wire [17:0] next_plane_start = plane_start + {1'b0, z_stride};
  wire [18:0] next_plane_end = plane_end + {2'b0, z_stride};

  wire        next_row_wrap = row_start[6:0] > ~y_stride[6:0];
  wire [3:0]  next_row_phase_plain = phase_add(row_phase, y_remainder[3:0], length);
  wire [3:0]  next_row_phase_wrap = phase_add(row_phase, y_wrap_step, length);
  wire [3:0]  next_row_phase = next_row_wrap ? next_row_phase_wrap : next_row_phase_plain;
  wire        next_plane_wrap = plane_start[6:0] > ~z_stride[6:0];
  wire [3:0]  next_plane_phase_plain = phase_add(plane_phase, z_remainder[3:0], length);
  wire [3:0]  next_plane_phase_wrap = phase_add(plane_phase, z_wrap_step, length);
  wire [3:0]  next_plane_phase = next_plane_wrap ? next_plane_phase_wrap : next_plane_phase_plain;
  wire        more_rows_in_plane = rows_left != 12'd1;
  wire        more_planes = planes_left != 12'd1;

  // footprint check, the row's last byte kept beside its start
  wire row_fits = row_end[18:17] == 2'b00;

  // a row that fits follows the previous row's last line at once; the first row and a stop take STATE_ROW
  wire row_chain = line_write & last_of_row & ~last_row & row_fits;
  wire row_load = row_setup | row_chain;

  always @(posedge clk) begin
    if (start) begin
      row_start <= {1'b0, start_address};
      plane_start <= {1'b0, start_address};
      rows_left <= start_y_count;
      planes_left <= start_z_count;
      last_row <= 1'b0;
    end
    else if (end_setup) begin
      row_end <= {1'b0, next_row_start};
      plane_end <= {1'b0, next_row_start};
      row_phase <= address_remainder[3:0];
      plane_phase <= address_remainder[3:0];
    end
    else if (row_load) begin
      if (more_rows_in_plane) begin
        row_start <= next_row_start;
        row_end <= next_row_end;
        row_phase <= next_row_phase;
        rows_left <= rows_left - 12'd1;
      end
      else if (more_planes) begin
        row_start <= next_plane_start;
        row_end <= next_plane_end;
        row_phase <= next_plane_phase;
        plane_start <= next_plane_start;
        plane_end <= next_plane_end;
        plane_phase <= next_plane_phase;
        rows_left <= y_count;
        planes_left <= planes_left - 12'd1;
      end
      else begin
        last_row <= 1'b1;
      end
    end
  end

  // line position within the row
  wire [9:0] next_line = line + 10'd1;
  wire [3:0] next_phase = phase_add(phase, line_step, length);
  wire [3:0] row_first_phase = (row_phase == 4'd0) ? 4'd0 : (length[3:0] - row_phase);

  always @(posedge clk) begin
    if (row_load) begin
      line <= row_start[16:7];
      last_line <= row_end[16:7];
      start_byte <= row_start[6:0];
      end_byte <= row_end[6:0];
      phase <= row_first_phase;
      first_of_row <= 1'b1;
      last_of_row <= row_start[16:7] == row_end[16:7];
    end
    else if (line_write) begin
      line <= next_line;
      phase <= next_phase;
      first_of_row <= 1'b0;
      last_of_row <= next_line == last_line;
    end
  end

  // sequence, with the pattern's spread and step cycles decoded a cycle early
  reg spread_cycle;
  reg step_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      spread_cycle <= 1'b0;
      step_cycle <= 1'b0;
    end
    else begin
      spread_cycle <= start;
      step_cycle <= spread_cycle | (step_cycle & ~build_done);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      build_count <= 4'd0;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          build_count <= 4'd0;
          if (start)
            state <= STATE_BUILD;
        end
        STATE_BUILD: begin
          build_count <= build_count + 4'd1;
          if (build_done)
            state <= STATE_ROW;
        end
        STATE_ROW: begin
          state <= row_fits ? STATE_LINES : STATE_IDLE;
        end
        default: begin
          if (line_write & last_of_row & (last_row | ~row_fits))
            state <= last_row ? STATE_IDLE : STATE_ROW;
        end
      endcase
    end
  end

  // pattern and line data
  l2f_fill_pattern u_pattern (
    .clk       (clk),
    .test_mode (test_mode),
    .load      (start),
    .value     (start_value),
    .length    (length),
    .spread    (spread_cycle),
    .step      (step_cycle),
    .phase     (phase),
    .line_data (line_data)
  );

  // byte mask from the row's start and end bytes
  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 128; byte_index = byte_index + 1) begin : mask
      localparam [6:0] BYTE_INDEX = byte_index;

      if (byte_index == 0) begin : low
        assign line_mask[byte_index] = ~first_of_row | (start_byte == 7'd0);
      end
      else if (byte_index == 127) begin : high
        assign line_mask[byte_index] = ~last_of_row | (end_byte == 7'd127);
      end
      else begin : inner
        assign line_mask[byte_index] = (~first_of_row | (BYTE_INDEX >= start_byte)) & (~last_of_row | (BYTE_INDEX <= end_byte));
      end
    end
  endgenerate

  assign line_partial = (first_of_row & (start_byte != 7'd0)) | (last_of_row & (end_byte != 7'd127));

  assign idle = state == STATE_IDLE;
  assign stream = descriptor_stream;
  assign stop_valid = row_setup & ~row_fits;
  assign stop_tag = descriptor_tag;
  assign line_valid = line_write;
  assign line_address = line;

endmodule
