module basis_port #(
  parameter int WINDOW_POSITIONS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept_samples,

  input  logic        step_valid,
  // the register file at three positions walks the steps by itself, and two positions use five bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  step_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        record_active,
  output logic [WINDOW_POSITIONS*32-1:0] coefficients,
  output logic        basis_ready,
  output logic        basis_busy,

  input  logic        host_basis_request,
  input  logic        host_basis_write,
  input  logic [5:0]  host_basis_addr,
  input  logic [63:0] host_basis_wdata,
  output logic        host_basis_done,
  output logic [63:0] host_basis_rdata,
  output logic        host_basis_refused,
  input  logic        basis_swap_request,
  output logic        basis_bank,
  output logic        swap_pending,

  output logic        basis_men,
  output logic        basis_wen,
  output logic        basis_ren,
  output logic [5:0]  basis_addr,
  output logic [63:0] basis_din,
  input  logic [63:0] basis_dout
);

  localparam int W = WINDOW_POSITIONS;

  // array reads of the active bank, one word a step or the reload of the register file
  logic       array_read;
  logic [4:0] array_word;
  logic       reload_busy;

  // host access
  logic        host_pending;
  logic        host_write;
  logic [5:0]  host_address;
  logic [63:0] host_data;
  logic        host_go;
  logic        write_done;
  logic [2:0]  read_wait;
  logic        swap_now;

  assign host_go  = host_pending && accept_samples && !array_read;
  // a host access asked for before the swap goes first, so it never reaches the bank that becomes active
  assign swap_now = swap_pending && !record_active && !host_pending && !host_basis_request && !reload_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending       <= 1'b0;
      host_basis_refused <= 1'b0;
      write_done         <= 1'b0;
      read_wait          <= '0;
      basis_bank         <= 1'b0;
      swap_pending       <= 1'b0;
    end else begin
      host_basis_refused <= host_basis_request && host_basis_write && host_basis_addr[5] == basis_bank;
      if (host_basis_request && !(host_basis_write && host_basis_addr[5] == basis_bank)) begin
        host_pending <= 1'b1;
      end else if (host_go) begin
        host_pending <= 1'b0;
      end
      write_done <= host_go && host_write;
      read_wait  <= {read_wait[1:0], host_go && !host_write};

      if (basis_swap_request) begin
        swap_pending <= 1'b1;
      end else if (swap_now) begin
        swap_pending <= 1'b0;
      end
      if (swap_now) begin
        basis_bank <= !basis_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_basis_request) begin
      host_write   <= host_basis_write;
      host_address <= host_basis_addr;
      host_data    <= host_basis_wdata;
    end
  end

  assign host_basis_done  = write_done || read_wait[2];
  assign host_basis_rdata = basis_dout;

  // macro port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_men <= 1'b0;
      basis_wen <= 1'b0;
      basis_ren <= 1'b0;
    end else begin
      basis_men <= array_read || host_go;
      basis_wen <= host_go && host_write;
      basis_ren <= array_read || (host_go && !host_write);
    end
  end

  always_ff @(posedge clk) begin
    if (array_read) begin
      basis_addr <= {basis_bank, array_word};
    end else if (host_go) begin
      basis_addr <= host_address;
    end
    if (host_go && host_write) begin
      basis_din <= host_data;
    end
  end

  generate
    if (W == 3) begin : g_file
      // the register file mirrors the active bank and is reloaded after every swap and whenever the
      // memories come back from initialization or BIST
      logic       loaded;
      logic       reload_active;
      logic [5:0] reload_word;
      logic [1:0] reload_phase;
      logic       reload_step;
      logic [2:0] load_valid;
      logic [2:0] load_padding;
      logic [1:0] load_phase [3];
      logic [2:0] rotate_delay;
      logic [4:0] rotation;
      logic       realign;
      logic       rotate;

      assign reload_step = reload_active && reload_word <= 6'd32;
      assign array_read   = reload_step && reload_word != 6'd32;
      assign array_word   = reload_word[4:0];
      assign reload_busy  = reload_active;

      // a sorter reset can cut a pass short, so idle rotations bring the lanes back to position 0
      assign realign = !record_active && rotation != 5'd0 && rotate_delay == 3'd0;
      assign rotate  = rotate_delay[2] || realign;

      assign basis_ready = loaded && !reload_active && !swap_pending && rotation == 5'd0 && rotate_delay == 3'd0;
      assign basis_busy  = host_basis_request || basis_swap_request || host_pending || swap_pending
                        || host_basis_refused || write_done || read_wait != 3'd0
                        || reload_active || rotation != 5'd0 || (!loaded && accept_samples);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          loaded        <= 1'b0;
          reload_active <= 1'b0;
          reload_word   <= '0;
          reload_phase  <= '0;
          load_valid    <= '0;
          load_padding  <= '0;
          rotate_delay  <= '0;
          rotation      <= '0;
        end else if (!accept_samples) begin
          loaded        <= 1'b0;
          reload_active <= 1'b0;
          load_valid    <= '0;
          rotate_delay  <= '0;
          rotation      <= '0;
        end else begin
          rotate_delay <= {rotate_delay[1:0], step_valid};
          load_valid   <= {load_valid[1:0], reload_step};
          load_padding <= {load_padding[1:0], reload_word == 6'd32};

          if (rotate) begin
            rotation <= (rotation == 5'd21) ? 5'd0 : rotation + 5'd1;
          end

          if (swap_now) begin
            loaded <= 1'b0;
          end else if (!loaded && !reload_active && !record_active && !swap_pending && rotate_delay == 3'd0) begin
            reload_active <= 1'b1;
            reload_word   <= '0;
            reload_phase  <= '0;
            rotation      <= '0;
          end else if (reload_step) begin
            reload_word  <= reload_word + 6'd1;
            reload_phase <= (reload_phase == 2'd2) ? 2'd0 : reload_phase + 2'd1;
          end else if (reload_active && load_valid == 3'd0) begin
            reload_active <= 1'b0;
            loaded        <= 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        load_phase[0] <= reload_phase;
        load_phase[1] <= load_phase[0];
        load_phase[2] <= load_phase[1];
      end

      basis_file u_file (
        .clk          (clk),
        .rotate       (rotate),
        .load         (load_valid[2]),
        .load_phase   (load_phase[2]),
        .load_word    (load_padding[2] ? 64'd0 : basis_dout),
        .coefficients (coefficients)
      );
    end else begin : g_memory
      assign array_read  = step_valid;
      assign reload_busy = 1'b0;
      assign basis_ready = !swap_pending;
      assign basis_busy  = host_basis_request || basis_swap_request || host_pending || swap_pending
                        || host_basis_refused || write_done || read_wait != 3'd0;

      if (W == 1) begin : g_half
        // two steps share a word, so the word is read twice and the half is picked at the multiplier
        logic [2:0] half_delay;

        assign array_word = step_index[5:1];

        always_ff @(posedge clk) begin
          half_delay <= {half_delay[1:0], step_index[0]};
        end

        assign coefficients = half_delay[2] ? basis_dout[63:32] : basis_dout[31:0];
      end else begin : g_word
        assign array_word   = step_index[4:0];
        assign coefficients = basis_dout;
      end
    end
  endgenerate

endmodule
