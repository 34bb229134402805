// Input parser
module pse_parser
  import pse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Skid buffer head
  input  logic         head_valid,
  input  logic [143:0] head_data,
  output logic         head_take,

  // Hub
  input  logic [3:0]   send_ready,
  input  logic         credits_home,
  output logic [3:0]   send_valid,
  output logic         send_end_set,
  output logic [127:0] send_sample,
  output logic [3:0]   send_angle,
  output logic [8:0]   send_index,
  output logic         send_last_angle,

  // Presets and apertures
  input  logic [7:0]   preset_valid,
  input  logic         presets_busy,
  input  logic         preset_write_pending,
  input  logic         preset_write_in_flight,
  input  logic         preset_write_hit,
  output logic         preset_write,
  output logic [10:0]  preset_base,
  output logic [1:0]   preset_step,
  output logic [38:0]  preset_entry,
  output logic         aperture_write,
  output logic [111:0] aperture_data,
  output logic         load_start,
  output logic [2:0]   load_preset,

  output logic         in_error
);

  // Beat fields
  logic       is_config;
  logic [2:0] opcode;
  logic [1:0] group;
  logic [3:0] angle;
  logic [8:0] index;
  logic [1:0] write_count;
  logic [2:0] select_field;

  // Order state
  logic       in_set;
  logic [1:0] expect_group;
  logic [3:0] expect_angle;
  logic [8:0] expect_index;
  logic       in_order;
  logic       last_group;
  logic       last_angle;
  logic       last_index;
  logic       first_beat;
  logic [3:0] closed_early;
  logic [3:0] marker_ready;

  // Configuration state
  logic [3:0] active_last_angle;
  logic [3:0] next_last_angle;
  logic [2:0] next_preset;
  logic       selected;
  logic       pending;
  logic       loaded;
  logic       broken;
  logic [1:0] write_step;
  logic       last_step;
  logic       entry_ok;
  logic       reload_armed;

  // Decisions
  logic send_data;
  logic send_marker;
  logic set_angles;
  logic select_preset;
  logic raise_error;
  logic clear_error;

  // Split the head beat
  assign is_config = head_data[143];
  assign opcode = head_data[142:140];
  assign group = head_data[142:141];
  assign angle = head_data[140:137];
  assign index = head_data[136:128];
  assign write_count = head_data[121:120];
  assign select_field = head_data[2:0];

  // Compare data beats with the expected order
  assign in_order = (group == expect_group) & (angle == expect_angle) & (index == expect_index);
  assign last_group = expect_group == 2'd3;
  assign last_angle = expect_angle == active_last_angle;
  assign last_index = expect_index == 9'd511;
  assign first_beat = (group == 2'd0) & (angle == 4'd0) & (index == 9'd0);

  // Partitions whose last beat of the set has passed
  // Where the order breaks on the last beats of a set, the partitions of the groups before the
  // due one have closed the set on their own. The marker leaves them out, so that every
  // partition closes the broken set exactly once, and their readiness is not waited for.
  assign closed_early = (last_index & last_angle) ? (4'd1 << expect_group) - 4'd1 : 4'd0;
  assign marker_ready = send_ready | closed_early;

  // Pick the preset entry of this step
  always_comb begin
    case (write_step)
      2'd0: preset_entry = head_data[38:0];
      2'd1: preset_entry = head_data[77:39];
      default: preset_entry = head_data[116:78];
    endcase
  end

  assign preset_base = head_data[138:128];
  assign preset_step = write_step;
  assign entry_ok = preset_entry[17:16] != 2'd0;
  assign last_step = write_step == write_count - 2'd1;

  // Decide what to do with the head beat
  always_comb begin
    head_take = 1'b0;
    send_data = 1'b0;
    send_marker = 1'b0;
    preset_write = 1'b0;
    aperture_write = 1'b0;
    set_angles = 1'b0;
    select_preset = 1'b0;
    load_start = 1'b0;
    raise_error = 1'b0;
    clear_error = 1'b0;
    if (head_valid && !presets_busy) begin
      if (is_config) begin
        case (opcode)
          OP_WRITE_PRESET: begin
            if (write_count == 2'd0) begin
              head_take = 1'b1;
            end else begin
              preset_write = entry_ok;
              raise_error = !entry_ok;
              head_take = last_step;
            end
          end
          OP_WRITE_APERTURE: begin
            head_take = 1'b1;
            aperture_write = 1'b1;
          end
          OP_SET_ANGLES: begin
            head_take = 1'b1;
            set_angles = 1'b1;
          end
          OP_SELECT_PRESET: begin
            // Wait out a preset write still on its way, whose valid flag is not set yet
            head_take = !preset_write_pending;
            select_preset = !preset_write_pending && preset_valid[select_field];
            raise_error = !preset_write_pending && !preset_valid[select_field];
          end
          OP_CLEAR_ERROR: begin
            head_take = 1'b1;
            clear_error = 1'b1;
          end
          default: begin
            head_take = 1'b1;
            raise_error = 1'b1;
          end
        endcase
      end else if (in_set) begin
        if (in_order) begin
          send_data = send_ready[group];
          head_take = send_ready[group];
        end else begin
          // Keep a first beat at the head, where it starts the next set
          send_marker = &marker_ready;
          head_take = &marker_ready & !first_beat;
          raise_error = &marker_ready;
        end
      end else if (!in_order) begin
        head_take = 1'b1;
        raise_error = 1'b1;
      end else if (pending && selected) begin
        load_start = 1'b1;
      end else if (!loaded) begin
        head_take = 1'b1;
        raise_error = 1'b1;
      end else if ((!broken || credits_home) && !preset_write_in_flight) begin
        send_data = send_ready[group];
        head_take = send_ready[group];
      end
    end
  end

  // Drive the hub
  always_comb begin
    send_valid = 4'd0;
    if (send_marker) begin
      send_valid = ~closed_early;
    end else if (send_data) begin
      send_valid[group] = 1'b1;
    end
  end

  assign send_end_set = send_marker;
  assign send_sample = head_data[127:0];
  assign send_angle = angle;
  assign send_index = index;
  assign send_last_angle = last_angle;

  assign aperture_data = head_data[111:0];
  assign load_preset = next_preset;

  // Advance the expected order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_set <= 1'b0;
      expect_group <= 2'd0;
      expect_angle <= 4'd0;
      expect_index <= 9'd0;
    end else if (send_marker) begin
      in_set <= 1'b0;
      expect_group <= 2'd0;
      expect_angle <= 4'd0;
      expect_index <= 9'd0;
    end else if (send_data) begin
      if (!last_group) begin
        in_set <= 1'b1;
        expect_group <= expect_group + 2'd1;
      end else if (!last_angle) begin
        in_set <= 1'b1;
        expect_group <= 2'd0;
        expect_angle <= expect_angle + 4'd1;
      end else begin
        in_set <= !last_index;
        expect_group <= 2'd0;
        expect_angle <= 4'd0;
        expect_index <= last_index ? 9'd0 : expect_index + 9'd1;
      end
    end
  end

  // Hold the next set start after a broken set until the partitions have drained it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broken <= 1'b0;
    end else if (send_marker) begin
      broken <= 1'b1;
    end else if (send_data) begin
      broken <= 1'b0;
    end
  end

  // Step through the entries of a preset write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_step <= 2'd0;
    end else if (head_take) begin
      write_step <= 2'd0;
    end else if (head_valid && !presets_busy && is_config && opcode == OP_WRITE_PRESET) begin
      write_step <= write_step + 2'd1;
    end
  end

  // Arm a reload of the selected preset
  // An entry arms only while no reload is armed or running. A load that has started copies
  // the entry, since the copy begins at least eight cycles later.
  assign reload_armed = aperture_write | (preset_write_hit & !pending & !presets_busy);

  // Hold configuration until the next set start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_last_angle <= 4'd0;
      next_last_angle <= 4'd0;
      next_preset <= 3'd0;
      selected <= 1'b0;
      pending <= 1'b0;
      loaded <= 1'b0;
    end else begin
      if (set_angles) begin
        next_last_angle <= head_data[3:0];
      end
      if (select_preset) begin
        next_preset <= select_field;
        selected <= 1'b1;
      end
      if (set_angles || select_preset || reload_armed) begin
        pending <= 1'b1;
      end else if (load_start) begin
        pending <= 1'b0;
        loaded <= 1'b1;
        active_last_angle <= next_last_angle;
      end
    end
  end

  // Keep the sticky error flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_error <= 1'b0;
    end else if (raise_error) begin
      in_error <= 1'b1;
    end else if (clear_error) begin
      in_error <= 1'b0;
    end
  end

endmodule
