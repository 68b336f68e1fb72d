module stream_parser
  import dace_spf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_enable,
  input logic beat_valid,
  input logic [63:0] beat_data,
  input logic beat_mark,
  output logic beat_ready,
  output logic ps_valid,
  output ps_item_t ps_item,
  input logic ps_ready
);

  typedef enum logic [1:0] {
    HUNT = 2'd0,
    IDLE = 2'd1,
    CONFIG = 2'd2,
    FRAME = 2'd3
  } state_t;

  // header decode straight from the fifo output register
  logic header_check;
  logic frame_header;
  logic config_header;
  logic end_header;
  logic consume;

  assign header_check = (beat_data[63:32] == SYNC_WORD) && (beat_data[23:16] == ~beat_data[31:24]);
  assign frame_header = header_check && (beat_data[31:24] == TYPE_FRAME);
  assign config_header = header_check && (beat_data[31:24] == TYPE_CONFIG);
  assign end_header = header_check && (beat_data[31:24] == TYPE_END_OF_SERIES);
  assign beat_ready = consume;

  // parser state
  state_t state;
  logic frame_open;
  logic [15:0] frame_number;
  logic [7:0] row;
  logic [5:0] col;
  logic series_start;
  logic mark_handled;
  logic [15:0] hunt_count;
  logic [15:0] shadow_threshold;
  logic [19:0] shadow_min_size;
  logic [5:0] shadow_span;

  state_t state_next;
  logic frame_open_next;
  logic series_start_next;
  logic mark_handled_next;
  logic count_discard;
  logic clear_hunt;
  logic start_frame;
  logic take_config;
  logic advance_pixel;
  logic emit;
  ps_item_t item;
  logic output_free;
  logic [1:0] next_kind;

  assign output_free = ~ps_valid | ps_ready;
  assign next_kind = (beat_data[15:0] == frame_number + 16'd1) ? DONE_NEXT : DONE_SERIES_END;

  always_comb begin
    state_next = state;
    frame_open_next = frame_open;
    series_start_next = series_start;
    mark_handled_next = mark_handled;
    count_discard = 1'b0;
    clear_hunt = 1'b0;
    start_frame = 1'b0;
    take_config = 1'b0;
    advance_pixel = 1'b0;
    consume = 1'b0;
    emit = 1'b0;
    item = '0;

    if (beat_valid && output_free) begin
      if (beat_mark && !mark_handled) begin
        // a marked beat follows a fifo reset. what is open is closed and the beat is read again while hunting
        state_next = HUNT;
        series_start_next = 1'b1;
        mark_handled_next = 1'b1;
        if (frame_open) begin
          emit = 1'b1;
          item.kind = PS_FRAME_DONE;
          item.config_info.frame = frame_number;
          item.done_info.done_kind = (state == FRAME) ? DONE_ABORTED : DONE_SERIES_END;
          item.done_info.hunt_count = hunt_count;
          frame_open_next = 1'b0;
          clear_hunt = 1'b1;
        end
      end else begin
        case (state)
          FRAME: begin
            emit = 1'b1;
            item.kind = PS_PIXEL;
            item.data = beat_data;
            item.row = row;
            item.col = col;
            advance_pixel = 1'b1;
            consume = 1'b1;
            if (row == 8'd255 && col == 6'd63) begin
              state_next = IDLE;
            end
          end

          CONFIG: begin
            take_config = 1'b1;
            consume = 1'b1;
            state_next = IDLE;
          end

          default: begin
            if (frame_header && frame_open) begin
              // frame done first, the header is read again in the next cycle
              emit = 1'b1;
              item.kind = PS_FRAME_DONE;
              item.config_info.frame = frame_number;
              item.done_info.done_kind = next_kind;
              item.done_info.hunt_count = hunt_count;
              frame_open_next = 1'b0;
              clear_hunt = 1'b1;
              if (next_kind != DONE_NEXT) begin
                series_start_next = 1'b1;
              end
            end else if (frame_header) begin
              emit = 1'b1;
              item.kind = PS_FRAME_START;
              item.config_info.frame = beat_data[15:0];
              item.config_info.threshold = shadow_threshold;
              item.config_info.min_size = shadow_min_size;
              item.config_info.span = shadow_span;
              item.config_info.series_start = series_start;
              start_frame = 1'b1;
              frame_open_next = 1'b1;
              series_start_next = 1'b0;
              consume = 1'b1;
              state_next = FRAME;
            end else if (config_header) begin
              consume = 1'b1;
              state_next = CONFIG;
            end else if (end_header) begin
              consume = 1'b1;
              state_next = IDLE;
              series_start_next = 1'b1;
              if (frame_open) begin
                emit = 1'b1;
                item.kind = PS_FRAME_DONE;
                item.config_info.frame = frame_number;
                item.done_info.done_kind = DONE_SERIES_END;
                item.done_info.hunt_count = hunt_count;
                frame_open_next = 1'b0;
                clear_hunt = 1'b1;
              end
            end else begin
              count_discard = 1'b1;
              consume = 1'b1;
              state_next = HUNT;
            end
          end
        endcase
      end
    end

    if (consume) begin
      mark_handled_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      frame_open <= 1'b0;
      frame_number <= '0;
      row <= '0;
      col <= '0;
      series_start <= 1'b1;
      mark_handled <= 1'b0;
      hunt_count <= '0;
      shadow_threshold <= RESET_THRESHOLD;
      shadow_min_size <= RESET_MIN_SIZE;
      shadow_span <= RESET_SPAN;
    end else begin
      state <= state_next;
      frame_open <= frame_open_next;
      series_start <= series_start_next;
      mark_handled <= mark_handled_next;

      // hunt count saturates and restarts with each frame done
      if (clear_hunt) begin
        hunt_count <= '0;
      end else if (count_discard && hunt_count != 16'hFFFF) begin
        hunt_count <= hunt_count + 16'd1;
      end

      if (start_frame) begin
        frame_number <= beat_data[15:0];
        row <= '0;
        col <= '0;
      end else if (advance_pixel) begin
        col <= col + 6'd1;
        if (col == 6'd63) begin
          row <= row + 8'd1;
        end
      end

      // a span of 0 is taken as 1
      if (take_config) begin
        shadow_threshold <= beat_data[15:0];
        shadow_min_size <= beat_data[35:16];
        shadow_span <= (beat_data[41:36] == 6'd0) ? 6'd1 : beat_data[41:36];
      end
    end
  end

  // output register
  logic item_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_valid <= 1'b0;
    end else if (output_free) begin
      ps_valid <= emit;
    end
  end

  clock_gate u_item_gate (
    .clk(clk),
    .enable(output_free & emit),
    .test_enable(test_enable),
    .gated_clk(item_clk)
  );

  always_ff @(posedge item_clk) begin
    ps_item <= item;
  end

endmodule
