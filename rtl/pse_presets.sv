// Delay-law presets and apertures
module pse_presets
  import pse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration from the parser
  input  logic         preset_write,
  input  logic [10:0]  preset_base,
  input  logic [1:0]   preset_step,
  input  logic [38:0]  preset_entry,
  output logic [7:0]   preset_valid,
  input  logic         aperture_write,
  input  logic [111:0] aperture_data,
  input  logic         load_start,
  input  logic [2:0]   load_preset,
  output logic         busy,
  output logic         write_pending,
  output logic         write_in_flight,
  output logic         write_hit,

  // Hub state
  input  logic         hub_empty,
  input  logic         partitions_idle,

  // Law writes towards the partitions
  output logic         law_valid,
  output logic [3:0]   law_channel,
  output logic [3:0]   law_angle,
  output logic [45:0]  law_data
);

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_WAIT,
    LOAD_COPY,
    LOAD_FLUSH
  } load_state_t;

  load_state_t state;
  logic [2:0]  quiet;
  logic [7:0]  copy_address;
  logic [2:0]  copy_preset;
  logic        copy_read;

  // Write requests
  logic        write_request;
  logic [10:0] write_base;
  logic [1:0]  write_step;
  logic [38:0] write_entry;
  logic [10:0] write_address;

  // Memory port registers
  logic        memory_enable;
  logic        memory_write;
  logic [10:0] memory_address;
  logic [38:0] memory_write_data;
  logic [38:0] memory_read_data;

  // Read pipeline tags
  logic        read_issued;
  logic [7:0]  read_issued_address;
  logic        read_returned;
  logic [7:0]  read_returned_address;

  // Apertures
  logic         aperture_load;
  logic         aperture_clk;
  logic [111:0] apertures;
  logic [6:0]   aperture;

  // Sequence a preset load
  assign busy = state != LOAD_IDLE;
  assign write_pending = write_request;
  assign copy_read = state == LOAD_COPY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LOAD_IDLE;
      quiet <= 3'd0;
      copy_address <= 8'd0;
      copy_preset <= 3'd0;
    end else begin
      case (state)
        LOAD_IDLE: begin
          quiet <= 3'd0;
          copy_address <= 8'd0;
          if (load_start) begin
            copy_preset <= load_preset;
            state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (!hub_empty) begin
            quiet <= 3'd0;
          end else if (quiet != 3'd7) begin
            quiet <= quiet + 3'd1;
          end else if (partitions_idle) begin
            state <= LOAD_COPY;
          end
        end
        LOAD_COPY: begin
          copy_address <= copy_address + 8'd1;
          if (copy_address == 8'd255) begin
            state <= LOAD_FLUSH;
          end
        end
        default: begin
          if (!read_issued && !read_returned) begin
            state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  // Take a write request, adding the step after the register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= preset_write;
    end
  end

  always_ff @(posedge clk) begin
    if (preset_write) begin
      write_base <= preset_base;
      write_step <= preset_step;
      write_entry <= preset_entry;
    end
  end

  assign write_address = write_base + {9'd0, write_step};

  // Register the memory port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= write_request | copy_read;
      memory_write <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_read) begin
      memory_address <= {copy_preset, copy_address};
    end else begin
      memory_address <= write_address;
    end
    memory_write_data <= write_entry;
  end

  // Follow an entry into the memory
  // A set start waits while an entry is on its way, so that an entry of the selected
  // preset has armed the reload first.
  assign write_in_flight = write_request | memory_write;
  assign write_hit = memory_write & (memory_address[10:8] == load_preset);

  pse_sram_2048x39 u_presets (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // Mark presets that hold a written entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preset_valid <= 8'd0;
    end else if (write_request) begin
      preset_valid[write_address[10:8]] <= 1'b1;
    end
  end

  // Follow reads through the memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= copy_read;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_address <= copy_address;
    read_returned_address <= read_issued_address;
  end

  // Hold the apertures, cleared by reset
  assign aperture_load = aperture_write | ~rst_n;

  pse_clock_gate u_aperture_gate (
    .clk         (clk),
    .enable      (aperture_load),
    .test_enable (scan_en),
    .gated_clk   (aperture_clk)
  );

  always_ff @(posedge aperture_clk) begin
    if (!rst_n) begin
      apertures <= 112'd0;
    end else begin
      apertures <= aperture_data;
    end
  end

  assign aperture = apertures[read_returned_address[7:4] * 7 +: 7];

  // Send each entry with its channel's aperture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      law_valid <= 1'b0;
    end else begin
      law_valid <= read_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returned) begin
      law_channel <= read_returned_address[7:4];
      law_angle <= read_returned_address[3:0];
      law_data <= {aperture, memory_read_data};
    end
  end

endmodule
