module centroid_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             classify_lock,
  input  logic [2:0]       classify_men,
  input  logic [2:0]       classify_wen,
  input  logic [2:0][8:0]  classify_addr,
  input  logic [63:0]      classify_wdata,
  output logic             classify_stall,
  output logic [2:0][63:0] centroid_rdata,
  input  logic             supervisor_visit,
  input  logic             supervisor_request,
  input  logic             supervisor_write,
  input  logic [1:0]       supervisor_bank,
  input  logic [8:0]       supervisor_addr,
  input  logic [63:0]      supervisor_wdata,
  output logic             supervisor_grant,
  output logic             supervisor_read_valid,
  output logic [63:0]      supervisor_rdata,
  output logic             supervisor_discard,
  input  logic             host_centroid_request,
  input  logic             host_centroid_write,
  input  logic [1:0]       host_centroid_bank,
  input  logic [8:0]       host_centroid_addr,
  input  logic [63:0]      host_centroid_wdata,
  output logic             host_centroid_done,
  output logic [63:0]      host_centroid_rdata,
  output logic             centroid0_men,
  output logic             centroid0_wen,
  output logic             centroid0_ren,
  output logic [8:0]       centroid0_addr,
  output logic [63:0]      centroid0_din,
  input  logic [63:0]      centroid0_dout,
  output logic             centroid1_men,
  output logic             centroid1_wen,
  output logic             centroid1_ren,
  output logic [8:0]       centroid1_addr,
  output logic [63:0]      centroid1_din,
  input  logic [63:0]      centroid1_dout,
  output logic             centroid2_men,
  output logic             centroid2_wen,
  output logic             centroid2_ren,
  output logic [8:0]       centroid2_addr,
  output logic [63:0]      centroid2_din,
  input  logic [63:0]      centroid2_dout
);

  logic            host_pending;
  logic            host_waiting;
  logic            pair_pending;
  logic            visit_dirty;
  logic            classify_active;
  logic            classify_request;
  logic            classify_grant;
  logic            host_grant;
  logic            supervisor_open;
  logic [2:0]      classify_conflict;
  logic            host_conflict;
  logic            conflict;
  logic [2:0]      select_classify;
  logic [2:0]      select_host;
  logic [2:0]      select_supervisor;
  logic [2:0]      access;
  logic [2:0]      write;
  logic [2:0]      bank_men;
  logic [2:0]      bank_wen;
  logic [2:0]      bank_ren;
  logic [2:0][8:0] bank_addr;
  logic [63:0]     bank_din;
  logic [2:0]      return_host;
  logic [2:0]      return_supervisor;
  logic [2:0][1:0] return_bank;
  logic [63:0]     return_data;
  logic            control_clock_enable;
  logic            control_clock;

  assign centroid_rdata = {centroid2_dout, centroid1_dout, centroid0_dout};

  // grants: pair second write, classifier, host, supervisor
  assign classify_request = |classify_men;
  assign classify_grant   = classify_request && !pair_pending;
  assign classify_stall   = pair_pending;
  assign host_waiting     = host_pending || host_centroid_request;
  assign host_grant       = host_waiting && !pair_pending && !classify_lock;
  assign supervisor_open  = !classify_lock && !host_waiting && !(supervisor_write && visit_dirty);
  assign supervisor_grant = supervisor_request && (pair_pending || supervisor_open);

  // control registers
  // Every one of them is zero or holds while no request, pending write or return is under way, and
  // the return bank pipeline moves only while its stages differ from the supervisor bank.
  assign control_clock_enable = host_centroid_request || host_pending || classify_lock || supervisor_request
                             || supervisor_visit || pair_pending || visit_dirty || |bank_men
                             || |return_host || |return_supervisor
                             || return_bank[0] != supervisor_bank || return_bank[1] != return_bank[0]
                             || return_bank[2] != return_bank[1];

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      pair_pending <= 1'b0;
    end else begin
      host_pending <= host_waiting && !host_grant;
      pair_pending <= supervisor_grant && supervisor_write && !pair_pending;
    end
  end

  // a classifier or host write to the visited site discards the visit
  for (genvar bank = 0; bank < 3; bank++) begin : g_conflict
    assign classify_conflict[bank] = classify_wen[bank] && supervisor_bank == 2'(bank) && classify_addr[bank][8:2] == supervisor_addr[8:2];
  end

  assign host_conflict = host_centroid_write && host_centroid_bank == supervisor_bank && host_centroid_addr[8:2] == supervisor_addr[8:2];
  assign conflict      = (classify_grant && |classify_conflict) || (host_grant && host_conflict);

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      visit_dirty <= 1'b0;
    end else begin
      visit_dirty <= supervisor_visit && (visit_dirty || conflict);
    end
  end

  assign supervisor_discard = visit_dirty;

  // bank ports
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      select_classify[bank]   = classify_grant && classify_men[bank];
      select_host[bank]       = host_grant && host_centroid_bank == 2'(bank);
      select_supervisor[bank] = supervisor_grant && supervisor_bank == 2'(bank);
      access[bank]            = select_classify[bank] || select_host[bank] || select_supervisor[bank];
      write[bank]             = (select_classify[bank] && classify_wen[bank]) || (select_host[bank] && host_centroid_write) || (select_supervisor[bank] && supervisor_write);
    end
  end

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= 3'b000;
      bank_wen <= 3'b000;
      bank_ren <= 3'b000;
    end else begin
      bank_men <= access;
      bank_wen <= write;
      bank_ren <= access & ~write;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      if (select_classify[bank]) begin
        bank_addr[bank] <= classify_addr[bank];
      end else if (select_host[bank]) begin
        bank_addr[bank] <= host_centroid_addr;
      end else if (select_supervisor[bank]) begin
        bank_addr[bank] <= supervisor_addr;
      end
    end
    if (|(write & select_classify)) begin
      bank_din <= classify_wdata;
    end else if (|(write & select_host)) begin
      bank_din <= host_centroid_wdata;
    end else if (|(write & select_supervisor)) begin
      bank_din <= supervisor_wdata;
    end
  end

  assign centroid0_men  = bank_men[0];
  assign centroid0_wen  = bank_wen[0];
  assign centroid0_ren  = bank_ren[0];
  assign centroid0_addr = bank_addr[0];
  assign centroid0_din  = bank_din;
  assign centroid1_men  = bank_men[1];
  assign centroid1_wen  = bank_wen[1];
  assign centroid1_ren  = bank_ren[1];
  assign centroid1_addr = bank_addr[1];
  assign centroid1_din  = bank_din;
  assign centroid2_men  = bank_men[2];
  assign centroid2_wen  = bank_wen[2];
  assign centroid2_ren  = bank_ren[2];
  assign centroid2_addr = bank_addr[2];
  assign centroid2_din  = bank_din;

  // read data returns three cycles after the grant
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      return_host       <= 3'b000;
      return_supervisor <= 3'b000;
      return_bank       <= '0;
    end else begin
      return_host       <= {return_host[1:0], host_grant};
      return_supervisor <= {return_supervisor[1:0], supervisor_grant && !supervisor_write};
      return_bank       <= {return_bank[1:0], host_grant ? host_centroid_bank : supervisor_bank};
    end
  end

  always_comb begin
    case (return_bank[2])
      2'd0:    return_data = centroid0_dout;
      2'd1:    return_data = centroid1_dout;
      default: return_data = centroid2_dout;
    endcase
  end

  assign host_centroid_done    = return_host[2];
  assign host_centroid_rdata   = return_data;
  assign supervisor_read_valid = return_supervisor[2];
  assign supervisor_rdata      = return_data;

  // classify_active feeds only the assertions below
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      classify_active <= 1'b0;
    end else begin
      classify_active <= classify_lock && (classify_active || classify_grant);
    end
  end

  // no host or supervisor grant inside a classification, and a supervisor pair is never split.
  // The checks are off during reset, which uses rst_n outside a flop and needs the waiver.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) !(classify_lock && classify_active && (host_grant || supervisor_grant)));
  assert property (@(posedge clk) disable iff (!rst_n) !(classify_grant && (host_grant || supervisor_grant)));
  assert property (@(posedge clk) disable iff (!rst_n) !(classify_lock && classify_active && pair_pending));
  assert property (@(posedge clk) disable iff (!rst_n) !pair_pending || (supervisor_grant && supervisor_write && !host_grant && !classify_grant));

  // the control gate closes only where no control register would change
  assert property (@(posedge clk) disable iff (!rst_n) control_clock_enable
    || ({host_waiting && !host_grant, supervisor_grant && supervisor_write && !pair_pending,
         supervisor_visit && (visit_dirty || conflict), access, write, access & ~write,
         return_host[1:0], host_grant, return_supervisor[1:0], supervisor_grant && !supervisor_write,
         return_bank[1:0], host_grant ? host_centroid_bank : supervisor_bank}
     == {host_pending, pair_pending, visit_dirty, bank_men, bank_wen, bank_ren,
         return_host, return_supervisor, return_bank}));
  // verilator lint_on SYNCASYNCNET

endmodule
