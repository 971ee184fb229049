// March C- memory BIST

module mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [8:0]       mask,
  output logic             busy,
  output logic             done,
  output logic [15:0]      fail_count,
  output logic             log_valid,
  input  logic             log_ready,
  output logic [3:0]       log_macro,
  output logic [2:0]       log_element,
  output logic             log_background,
  output logic [8:0]       log_addr,
  output logic [63:0]      log_mask,
  output logic             done_valid,
  input  logic             done_ready,
  output logic [8:0]       bist_en,
  output logic [8:0]       bist_men,
  output logic [8:0]       bist_wen,
  output logic [8:0]       bist_ren,
  output logic [8:0]       bist_gate,
  output logic [8:0]       bist_addr,
  output logic [63:0]      bist_din,
  input  logic [8:0][63:0] bist_rdata
);

  localparam logic [3:0] STEP_IDLE    = 4'd0;
  localparam logic [3:0] STEP_WAIT    = 4'd1;
  localparam logic [3:0] STEP_SELECT  = 4'd2;
  localparam logic [3:0] STEP_ENTER   = 4'd3;
  localparam logic [3:0] STEP_SETTLE  = 4'd4;
  localparam logic [3:0] STEP_MARCH   = 4'd5;
  localparam logic [3:0] STEP_LEAVE   = 4'd6;
  localparam logic [3:0] STEP_RELEASE = 4'd7;
  localparam logic [3:0] STEP_FINISH  = 4'd8;

  localparam int LOG_DEPTH = 4;

  logic        gclk;
  logic        gate_enable;
  logic [3:0]  step;
  logic [8:0]  pending;
  logic [3:0]  macro;
  logic [8:0]  macro_select;
  logic        wide;
  logic [3:0]  first_pending;

  logic [2:0]  element;
  logic        background;
  logic [8:0]  address;
  logic        second;
  logic        op_read;
  logic        op_write;
  logic        op_last;
  logic        read_invert;
  logic        write_invert;
  logic        down;
  logic [8:0]  last_address;
  logic        element_end;
  logic        pattern;
  logic        issue;
  logic        stall;
  logic [2:0]  reserved;

  logic [2:0]  read_valid;
  logic [2:0][3:0] read_macro;
  logic [2:0][2:0] read_element;
  logic [2:0]  read_background;
  logic [2:0][8:0] read_address;
  logic [2:0]  read_invert_stage;
  logic [63:0] read_data;
  logic [63:0] expected;
  logic [63:0] width_mask;
  logic [63:0] difference;
  logic        fail;

  logic [LOG_DEPTH-1:0][80:0] log_entry;
  logic [1:0]  log_write_pointer;
  logic [1:0]  log_read_pointer;
  logic [2:0]  log_count;
  logic        log_take;

  // gate the unit clock
  assign gate_enable = busy | start | done_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // find the next macro in mask order
  always_comb begin
    first_pending = 4'd0;
    for (int i = 8; i >= 0; i--) begin
      if (pending[i]) begin
        first_pending = 4'(i);
      end
    end
  end

  assign macro_select = 9'd1 << macro;
  assign wide         = macro >= 4'd3;
  assign last_address = wide ? 9'd511 : 9'd255;

  // decode the March C- operation
  assign op_read      = (element != 3'd0) & !second;
  assign op_write     = (element == 3'd0) | second;
  assign op_last      = (element == 3'd0) | (element == 3'd5) | second;
  assign read_invert  = (element == 3'd2) | (element == 3'd4);
  assign write_invert = (element == 3'd1) | (element == 3'd3);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign element_end  = down ? (address == 9'd0) : (address == last_address);
  assign pattern      = background & (address[1] ~^ address[0]);

  // Hold the sequence while the log could not take a failure from every read
  // in flight and the next one. Reads are in flight for three cycles because
  // the macro pins are registered here.
  assign reserved = log_count + {2'd0, read_valid[0]} + {2'd0, read_valid[1]} + {2'd0, read_valid[2]};
  assign stall    = reserved >= 3'(LOG_DEPTH);
  assign issue    = (step == STEP_MARCH) & !stall;

  // sequence the macros and the March elements
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= STEP_IDLE;
      busy       <= 1'b0;
      done       <= 1'b0;
      done_valid <= 1'b0;
      pending    <= 9'd0;
      macro      <= 4'd0;
      element    <= 3'd0;
      background <= 1'b0;
      address    <= 9'd0;
      second     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (done_valid && done_ready) begin
        done_valid <= 1'b0;
      end

      case (step)
        STEP_IDLE: begin
          if (start) begin
            busy    <= 1'b1;
            pending <= mask;
            step    <= STEP_WAIT;
          end
        end

        // let the last run's done packet leave before its count is cleared
        STEP_WAIT: begin
          if (!done_valid) begin
            step <= STEP_SELECT;
          end
        end

        STEP_SELECT: begin
          if (pending == 9'd0) begin
            step <= STEP_FINISH;
          end else begin
            macro                  <= first_pending;
            pending[first_pending] <= 1'b0;
            element                <= 3'd0;
            background             <= 1'b0;
            address                <= 9'd0;
            second                 <= 1'b0;
            step                   <= STEP_ENTER;
          end
        end

        STEP_ENTER: begin
          step <= STEP_SETTLE;
        end

        STEP_SETTLE: begin
          step <= STEP_MARCH;
        end

        STEP_MARCH: begin
          if (issue) begin
            if (!op_last) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              if (!element_end) begin
                address <= down ? address - 9'd1 : address + 9'd1;
              end else if (element != 3'd5) begin
                element <= element + 3'd1;
                address <= ((element == 3'd2) | (element == 3'd3)) ? last_address : 9'd0;
              end else begin
                element    <= 3'd0;
                address    <= 9'd0;
                background <= 1'b1;
                if (background) begin
                  step <= STEP_LEAVE;
                end
              end
            end
          end
        end

        STEP_LEAVE: begin
          step <= STEP_RELEASE;
        end

        STEP_RELEASE: begin
          step <= STEP_SELECT;
        end

        STEP_FINISH: begin
          if ((read_valid == 3'd0) && (log_count == 3'd0)) begin
            busy       <= 1'b0;
            done       <= 1'b1;
            done_valid <= 1'b1;
            step       <= STEP_IDLE;
          end
        end

        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // drive the macro BIST ports from registers
  // The gate is forced open in the idle cycle before and after each change
  // of a macro's bist_en, with no access in either cycle.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en   <= 9'd0;
      bist_gate <= 9'd0;
      bist_men  <= 9'd0;
      bist_wen  <= 9'd0;
      bist_ren  <= 9'd0;
      bist_addr <= 9'd0;
      bist_din  <= 64'd0;
    end else begin
      bist_en   <= 9'd0;
      bist_gate <= 9'd0;
      bist_men  <= 9'd0;
      bist_wen  <= 9'd0;
      bist_ren  <= 9'd0;
      case (step)
        STEP_ENTER: begin
          bist_gate <= macro_select;
        end
        STEP_SETTLE, STEP_LEAVE: begin
          bist_en   <= macro_select;
          bist_gate <= macro_select;
        end
        STEP_RELEASE: begin
          bist_gate <= macro_select;
        end
        STEP_MARCH: begin
          bist_en <= macro_select;
          if (issue) begin
            bist_men  <= macro_select;
            bist_wen  <= op_write ? macro_select : 9'd0;
            bist_ren  <= op_read ? macro_select : 9'd0;
            bist_addr <= address;
            bist_din  <= {64{pattern ^ write_invert}};
          end
        end
        default: begin
        end
      endcase
    end
  end

  // follow each read to its data
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid        <= 3'd0;
      read_macro        <= '0;
      read_element      <= '0;
      read_background   <= 3'd0;
      read_address      <= '0;
      read_invert_stage <= 3'd0;
    end else begin
      read_valid[0]        <= issue & op_read;
      read_macro[0]        <= macro;
      read_element[0]      <= element;
      read_background[0]   <= background;
      read_address[0]      <= address;
      read_invert_stage[0] <= pattern ^ read_invert;
      read_valid[2:1]        <= read_valid[1:0];
      read_macro[2:1]        <= read_macro[1:0];
      read_element[2:1]      <= read_element[1:0];
      read_background[2:1]   <= read_background[1:0];
      read_address[2:1]      <= read_address[1:0];
      read_invert_stage[2:1] <= read_invert_stage[1:0];
    end
  end

  // compare read data two cycles after the access
  always_comb begin
    read_data = 64'd0;
    for (int m = 0; m < 9; m++) begin
      if (read_macro[2] == 4'(m)) begin
        read_data = bist_rdata[m];
      end
    end
  end

  assign width_mask = (read_macro[2] >= 4'd3) ? {64{1'b1}} : {32'd0, {32{1'b1}}};
  assign expected   = {64{read_invert_stage[2]}} & width_mask;
  assign difference = (read_data & width_mask) ^ expected;
  assign fail       = read_valid[2] & (|difference);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fail_count <= 16'd0;
    end else if ((step == STEP_WAIT) && !done_valid) begin
      fail_count <= 16'd0;
    end else if (fail && (fail_count != 16'hFFFF)) begin
      fail_count <= fail_count + 16'd1;
    end
  end

  // keep failures in the log
  assign log_valid = log_count != 3'd0;
  assign log_take  = log_valid & log_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      log_write_pointer <= 2'd0;
      log_read_pointer  <= 2'd0;
      log_count         <= 3'd0;
    end else begin
      if (fail) begin
        log_write_pointer <= log_write_pointer + 2'd1;
      end
      if (log_take) begin
        log_read_pointer <= log_read_pointer + 2'd1;
      end
      log_count <= log_count + {2'd0, fail} - {2'd0, log_take};
    end
  end

  // Log entries are only read while counted, so they have no reset.
  always_ff @(posedge gclk) begin
    if (fail) begin
      log_entry[log_write_pointer] <= {read_macro[2], read_element[2], read_background[2], read_address[2], difference};
    end
  end

  assign {log_macro, log_element, log_background, log_addr, log_mask} = log_entry[log_read_pointer];

endmodule
