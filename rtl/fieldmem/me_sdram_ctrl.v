// SDR SDRAM command sequencer with a fixed-priority burst arbiter.
module me_sdram_ctrl #(
  parameter CLIENTS         = 5,
  parameter INIT_CYCLES     = 13334,   // 100 us
  parameter T_RCD           = 3,       // 15 ns and a phase step
  parameter T_RP            = 3,       // 15 ns and a phase step
  parameter T_RAS           = 5,       // 37 ns
  parameter T_RC            = 9,       // 60 ns and a phase step
  parameter T_RRD           = 2,       // 14 ns
  parameter T_WR            = 2,
  parameter T_MRD           = 2,
  parameter T_RFC           = 9,       // 66 ns
  parameter CAS_LATENCY     = 3,
  parameter READ_LATENCY    = 5,
  parameter REFRESH_REQUEST = 512,
  parameter REFRESH_LIMIT   = 1040     // 7.8 us
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  rst_por_n,  // power-on only, released while rst_n is asserted

  // BURST REQUESTS, CLIENT 0 FIRST
  input  wire [CLIENTS-1:0]    req,
  input  wire [CLIENTS-1:0]    req_write,
  input  wire [CLIENTS*2-1:0]  req_bank,
  input  wire [CLIENTS*12-1:0] req_row,
  input  wire [CLIENTS*9-1:0]  req_col,
  input  wire [CLIENTS*10-1:0] req_count,
  input  wire [CLIENTS-1:0]    req_tail,   // last column of the burst is 511
  input  wire [CLIENTS*2-1:0]  req_tag,
  output reg  [CLIENTS-1:0]    grant,
  output reg  [CLIENTS-1:0]    write_done,

  // WRITE DATA, REGISTERED BY THE CLIENT TWO CYCLES AFTER ITS FETCH
  output wire [CLIENTS-1:0]    fetch_en,
  output wire [8:0]            fetch_col,
  input  wire [CLIENTS*32-1:0] wdata,

  // READ RETURN
  output reg  [CLIENTS-1:0]    ret_valid,
  output reg  [8:0]            ret_col,
  output reg                   ret_last,
  output reg  [1:0]            ret_tag,
  output reg  [31:0]           ret_data,

  // STATUS
  output reg                   ready,
  output reg                   refresh_late,

  // SDRAM PINS
  output reg                   sd_cke,
  output reg                   sd_cs_n,
  output reg                   sd_ras_n,
  output reg                   sd_cas_n,
  output reg                   sd_we_n,
  output reg  [1:0]            sd_ba,
  output reg  [11:0]           sd_a,
  output reg  [3:0]            sd_dqm,
  output reg  [31:0]           sd_dq_out,
  output reg                   sd_dq_oe,
  input  wire [31:0]           sd_dq_in,

  // TRACE TAP SOURCES, registers only
  output wire [3:0]            trace_state,
  output wire [CLIENTS-1:0]    trace_client,    // client of the burst granted last
  output wire [9:0]            trace_left,      // words left in the burst
  output wire                  trace_refresh_due,
  output wire [17:0]           trace_command    // command, bank and address of stage 0
);

  // COMMANDS {cs_n, ras_n, cas_n, we_n}
  localparam [3:0] C_INHIBIT   = 4'b1111;
  localparam [3:0] C_NOP       = 4'b0111;
  localparam [3:0] C_ACTIVE    = 4'b0011;
  localparam [3:0] C_READ      = 4'b0101;
  localparam [3:0] C_WRITE     = 4'b0100;
  localparam [3:0] C_PRECHARGE = 4'b0010;
  localparam [3:0] C_REFRESH   = 4'b0001;
  localparam [3:0] C_MODE      = 4'b0000;

  // Burst length 1, sequential, programmed burst writes.
  localparam [11:0] MODE_WORD = {5'b00000, CAS_LATENCY[2:0], 4'b0000};

  localparam T_ACT_ACT = (T_RC > T_RRD) ? T_RC : T_RRD;
  localparam RETURN_DEPTH = READ_LATENCY + 3;

  localparam [3:0] S_INIT_WAIT = 4'd0;
  localparam [3:0] S_INIT_PRE  = 4'd1;
  localparam [3:0] S_INIT_REF  = 4'd2;
  localparam [3:0] S_INIT_MODE = 4'd3;
  localparam [3:0] S_IDLE      = 4'd4;
  localparam [3:0] S_REFRESH   = 4'd5;
  localparam [3:0] S_LOAD      = 4'd6;
  localparam [3:0] S_ACTIVATE  = 4'd7;
  localparam [3:0] S_COLUMN    = 4'd8;
  localparam [3:0] S_PRECHARGE = 4'd9;

  reg [3:0]  state;
  reg [9:0]  phase;          // one-hot copy of state, bit S_*
  reg [14:0] init_count;
  reg        init_second;
  reg [4:0]  wait_count;     // cycles until the next command
  reg [4:0]  act_count;      // cycles until the next ACTIVE or REFRESH
  reg [3:0]  ras_count;      // cycles until PRECHARGE
  reg [3:0]  turn_count;     // cycles until a WRITE after a READ
  // The zero tests of the counters are flops, loaded with each count, so
  // the command decisions start from single bits.
  reg        wait_zero;
  reg        wait_one;       // wait_count == 1
  reg        act_zero;
  reg        ras_zero;
  reg        turn_zero;
  reg [11:0] refresh_timer;
  reg        refresh_due;

  // BURST DESCRIPTOR
  reg [CLIENTS-1:0] choice;
  reg [CLIENTS-1:0] burst_client;
  reg               burst_write;
  reg [1:0]         burst_bank;
  reg [11:0]        burst_row;
  reg [8:0]         burst_col;
  reg [9:0]         burst_left;
  reg               burst_final;
  reg               burst_penultimate;
  reg               burst_tail;
  reg [1:0]         burst_tag;

  // STAGE 0 COMMAND
  reg [3:0]         cmd0;
  reg [1:0]         ba0;
  reg [11:0]        a0;
  reg [CLIENTS-1:0] client0;
  reg               final0;
  reg [1:0]         tag0;

  wire write0 = (cmd0 == C_WRITE);
  wire read0  = (cmd0 == C_READ);

  assign fetch_en  = write0 ? client0 : {CLIENTS{1'b0}};
  assign fetch_col = a0[8:0];

  // ARBITER AND DESCRIPTOR MUX
  // The choice is registered in S_IDLE, and S_LOAD takes the descriptor
  // through a mux on it. The count tests are registered per client.
  reg  [CLIENTS-1:0] first_request;
  reg  [CLIENTS-1:0] count_one;      // req_count == 1, one cycle late
  reg  [CLIENTS-1:0] count_two;      // req_count == 2, one cycle late
  integer            c;

  always @(*) begin
    first_request = {CLIENTS{1'b0}};
    for (c = CLIENTS - 1; c >= 0; c = c - 1)
      if (req[c])
        first_request = {{(CLIENTS-1){1'b0}}, 1'b1} << c;
  end

  // A client sets req_count with req, and S_LOAD comes at least one cycle
  // after S_IDLE saw the request, so the late compares have settled there.
  always @(posedge clk)
    for (c = 0; c < CLIENTS; c = c + 1) begin
      count_one[c] <= req_count[10*c +: 10] == 10'd1;
      count_two[c] <= req_count[10*c +: 10] == 10'd2;
    end

  reg               pick_write;
  reg [1:0]         pick_bank;
  reg [11:0]        pick_row;
  reg [8:0]         pick_col;
  reg [9:0]         pick_count;
  reg               pick_tail;
  reg [1:0]         pick_tag;
  integer           i;

  always @(*) begin
    pick_write = 1'b0;
    pick_bank  = 2'd0;
    pick_row   = 12'd0;
    pick_col   = 9'd0;
    pick_count = 10'd0;
    pick_tail  = 1'b0;
    pick_tag   = 2'd0;
    for (i = 0; i < CLIENTS; i = i + 1)
      if (choice[i]) begin
        pick_write = pick_write | req_write[i];
        pick_bank  = pick_bank  | req_bank[2*i +: 2];
        pick_row   = pick_row   | req_row[12*i +: 12];
        pick_col   = pick_col   | req_col[9*i +: 9];
        pick_count = pick_count | req_count[10*i +: 10];
        pick_tail  = pick_tail  | req_tail[i];
        pick_tag   = pick_tag   | req_tag[2*i +: 2];
      end
  end

  // POWER-UP STATE
  // Set by the first LOAD MODE REGISTER and cleared only by the power-on
  // reset, so a later reset of the domain skips the 100 us power-up wait.
  // The PRECHARGE ALL then comes 16 cycles after the reset and closes a
  // bank that the reset left open, which would otherwise exceed tRAS max.
  // rst_por_n is asynchronous and has no synchronizer, because it is
  // released while rst_n holds the sequencer in S_INIT_WAIT, where D
  // equals Q.
  reg powered_up;

  always @(posedge clk or negedge rst_por_n)
    if (!rst_por_n)
      powered_up <= 1'b0;
    else if (phase[S_INIT_MODE] && wait_zero)
      powered_up <= 1'b1;

  // COMMAND DECISIONS
  // A decision is one phase flop and at most three counter flags. Every
  // register below takes a flat sum of these terms rather than a priority
  // chain, because abc keeps the depth of a chain that is not critical in
  // the whole design.
  reg  init_end;             // init_count at its last cycle, one cycle ahead

  wire go_init_pre  = phase[S_INIT_PRE];
  wire go_init_ref  = phase[S_INIT_REF] && wait_zero;
  wire go_init_mode = phase[S_INIT_MODE] && wait_zero;
  wire go_refresh   = phase[S_REFRESH] && wait_zero && act_zero;
  wire go_activate  = phase[S_ACTIVATE] && wait_zero && act_zero;
  wire go_column    = phase[S_COLUMN] && wait_zero && (!burst_write || turn_zero);
  wire go_last      = go_column && burst_final;
  wire go_precharge = phase[S_PRECHARGE] && wait_zero && ras_zero;
  wire go_mode_done = go_init_ref && init_second;
  wire pick_refresh = phase[S_IDLE] && refresh_due;
  wire pick_burst   = phase[S_IDLE] && !refresh_due && req != 0;

  // NEXT PHASE
  reg [9:0] phase_next;

  always @(*) begin
    phase_next              = 10'd0;
    phase_next[S_INIT_WAIT] = phase[S_INIT_WAIT] && !init_end;
    phase_next[S_INIT_PRE]  = phase[S_INIT_WAIT] && init_end;
    phase_next[S_INIT_REF]  = go_init_pre || (phase[S_INIT_REF] && !go_mode_done);
    phase_next[S_INIT_MODE] = go_mode_done || (phase[S_INIT_MODE] && !wait_zero);
    phase_next[S_IDLE]      = go_init_mode || go_refresh || go_precharge ||
                              (phase[S_IDLE] && !refresh_due && req == 0);
    phase_next[S_REFRESH]   = pick_refresh || (phase[S_REFRESH] && !go_refresh);
    phase_next[S_LOAD]      = pick_burst;
    phase_next[S_ACTIVATE]  = phase[S_LOAD] || (phase[S_ACTIVATE] && !go_activate);
    phase_next[S_COLUMN]    = go_activate || (phase[S_COLUMN] && !go_last);
    phase_next[S_PRECHARGE] = go_last || (phase[S_PRECHARGE] && !go_precharge);
  end

  // Trace copy of the phase, in the binary state code
  reg [3:0] state_next;
  integer   s;

  always @(*) begin
    state_next = 4'd0;
    for (s = 0; s < 10; s = s + 1)
      if (phase_next[s])
        state_next = state_next | s[3:0];
  end

  // COUNTER LOADS
  // Every load of wait_count comes with wait_zero set, so the load value is
  // the OR of the loads of the decisions and replaces the decrement.
  localparam [4:0] WAIT_RP  = T_RP - 1;
  localparam [4:0] WAIT_RFC = T_RFC - 1;
  localparam [4:0] WAIT_MRD = T_MRD - 1;
  localparam [4:0] WAIT_RCD = T_RCD - 1;
  localparam [4:0] WAIT_WR  = T_WR - 1;

  wire [4:0] wait_load = ({5{go_init_pre || go_precharge}} & WAIT_RP) |
                         ({5{go_init_ref || go_refresh}}   & WAIT_RFC) |
                         ({5{go_init_mode}}                & WAIT_MRD) |
                         ({5{go_activate}}                 & WAIT_RCD) |
                         ({5{go_last && burst_write}}      & WAIT_WR);

  // STAGE 0 COMMAND
  // Without a decision RAS, CAS and WE are high, so each is the NOR of the
  // decisions whose command drives it low. CS is low from the first command
  // on, and only the initialization decisions come before ready.
  wire [5:0] issue = {go_init_pre || go_precharge, go_init_ref || go_refresh, go_init_mode,
                      go_activate, go_column && burst_write, go_column && !burst_write};
  wire [3:0] command;

  genvar b;
  generate
    for (b = 0; b < 3; b = b + 1) begin : g_command
      assign command[b] = !(|(issue & ~{C_PRECHARGE[b], C_REFRESH[b], C_MODE[b],
                                         C_ACTIVE[b], C_WRITE[b], C_READ[b]}));
    end
  endgenerate

  assign command[3] = !ready && !go_init_pre && !go_init_ref && !go_init_mode;

  // Counted from reset, so the INIT_WAIT exit is a registered compare
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      init_end <= 1'b0;
    else
      init_end <= phase[S_INIT_WAIT] &&
                  (init_count == INIT_CYCLES - 2 || (powered_up && init_count == 15'd14));

  // SEQUENCER
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state             <= S_INIT_WAIT;
      phase             <= 10'd1 << S_INIT_WAIT;
      init_count        <= 15'd0;
      init_second       <= 1'b0;
      wait_count        <= 5'd0;
      act_count         <= 5'd0;
      ras_count         <= 4'd0;
      turn_count        <= 4'd0;
      wait_zero         <= 1'b1;
      wait_one          <= 1'b0;
      act_zero          <= 1'b1;
      ras_zero          <= 1'b1;
      turn_zero         <= 1'b1;
      refresh_timer     <= 12'd0;
      refresh_due       <= 1'b0;
      refresh_late      <= 1'b0;
      ready             <= 1'b0;
      choice            <= {CLIENTS{1'b0}};
      grant             <= {CLIENTS{1'b0}};
      write_done        <= {CLIENTS{1'b0}};
      burst_client      <= {CLIENTS{1'b0}};
      burst_write       <= 1'b0;
      burst_bank        <= 2'd0;
      burst_row         <= 12'd0;
      burst_col         <= 9'd0;
      burst_left        <= 10'd0;
      burst_final       <= 1'b0;
      burst_penultimate <= 1'b0;
      burst_tail        <= 1'b0;
      burst_tag         <= 2'd0;
      cmd0              <= C_INHIBIT;
      ba0               <= 2'd0;
      a0                <= 12'd0;
      client0           <= {CLIENTS{1'b0}};
      final0            <= 1'b0;
      tag0              <= 2'd0;
    end else begin
      phase      <= phase_next;
      state      <= state_next;
      cmd0       <= command;
      grant      <= phase[S_LOAD] ? choice : {CLIENTS{1'b0}};
      write_done <= (go_last && burst_write) ? burst_client : {CLIENTS{1'b0}};
      client0    <= go_column ? burst_client : {CLIENTS{1'b0}};
      final0     <= go_last;

      // initialization
      if (phase[S_INIT_WAIT])
        init_count <= init_count + 1'b1;
      if (go_init_ref)
        init_second <= 1'b1;
      if (go_init_mode)
        ready <= 1'b1;

      // counters
      if (wait_zero) begin
        wait_count <= wait_load;
        wait_zero  <= wait_load == 5'd0;
        wait_one   <= wait_load == 5'd1;
      end else begin
        wait_count <= wait_count - 1'b1;
        wait_zero  <= wait_one;
        wait_one   <= wait_count == 5'd2;
      end

      if (go_activate) begin
        act_count <= T_ACT_ACT - 1;
        act_zero  <= (T_ACT_ACT - 1) == 0;
      end else if (!act_zero) begin
        act_count <= act_count - 1'b1;
        act_zero  <= act_count == 5'd1;
      end

      if (go_activate) begin
        ras_count <= T_RAS - 1;
        ras_zero  <= (T_RAS - 1) == 0;
      end else if (!ras_zero) begin
        ras_count <= ras_count - 1'b1;
        ras_zero  <= ras_count == 4'd1;
      end

      if (go_column && !burst_write) begin
        turn_count <= CAS_LATENCY + 1;
        turn_zero  <= 1'b0;
      end else if (!turn_zero) begin
        turn_count <= turn_count - 1'b1;
        turn_zero  <= turn_count == 4'd1;
      end

      // refresh timer, counted from the last REFRESH
      refresh_late <= (ready || init_second) && refresh_timer == REFRESH_LIMIT;
      if (go_init_ref || go_refresh)
        refresh_timer <= 12'd0;
      else if ((ready || init_second) && refresh_timer != 12'hfff)
        refresh_timer <= refresh_timer + 1'b1;
      if (go_refresh)
        refresh_due <= 1'b0;
      else if (ready || init_second)
        refresh_due <= refresh_timer >= REFRESH_REQUEST - 1;

      // arbitration
      if (pick_burst)
        choice <= first_request;

      // burst load
      if (phase[S_LOAD]) begin
        burst_client      <= choice;
        burst_write       <= pick_write;
        burst_bank        <= pick_bank;
        burst_row         <= pick_row;
        burst_col         <= (pick_tail && (choice & count_one) != 0) ? 9'd511 : pick_col;
        burst_left        <= pick_count;
        burst_final       <= (choice & count_one) != 0;
        burst_penultimate <= (choice & count_two) != 0;
        burst_tail        <= pick_tail;
        burst_tag         <= pick_tag;
      end

      // column step
      if (go_column) begin
        burst_col         <= (burst_tail && burst_penultimate) ? 9'd511 : burst_col + 1'b1;
        burst_left        <= burst_left - 1'b1;
        burst_final       <= burst_penultimate;
        burst_penultimate <= burst_left == 10'd3;
        tag0              <= burst_tag;
      end

      // command address
      if (go_init_mode)
        ba0 <= 2'd0;
      else if (go_activate || go_column)
        ba0 <= burst_bank;

      if (go_init_pre || go_precharge)
        a0 <= 12'h400;
      else if (go_init_mode)
        a0 <= MODE_WORD;
      else if (go_activate)
        a0 <= burst_row;
      else if (go_column)
        a0 <= {3'b000, burst_col};
    end

  // STAGES 1 AND 2
  // Two stages give the clients a registered RAM read and a registered data
  // mux before the pin registers, so every command is delayed alike.
  reg [3:0]         cmd1, cmd2;
  reg [1:0]         ba1, ba2;
  reg [11:0]        a1, a2;
  reg [CLIENTS-1:0] client1, client2;
  reg               ready1, ready2;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cmd1    <= C_INHIBIT;
      cmd2    <= C_INHIBIT;
      ba1     <= 2'd0;
      ba2     <= 2'd0;
      a1      <= 12'd0;
      a2      <= 12'd0;
      client1 <= {CLIENTS{1'b0}};
      client2 <= {CLIENTS{1'b0}};
      ready1  <= 1'b0;
      ready2  <= 1'b0;
    end else begin
      cmd1    <= cmd0;
      cmd2    <= cmd1;
      ba1     <= ba0;
      ba2     <= ba1;
      a1      <= a0;
      a2      <= a1;
      client1 <= write0 ? client0 : {CLIENTS{1'b0}};
      client2 <= client1;
      ready1  <= ready;
      ready2  <= ready1;
    end

  // PIN REGISTERS
  reg [31:0] write_word;

  always @(*) begin
    write_word = 32'd0;
    for (i = 0; i < CLIENTS; i = i + 1)
      if (client2[i])
        write_word = write_word | wdata[32*i +: 32];
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sd_cke    <= 1'b0;
      sd_cs_n   <= 1'b1;
      sd_ras_n  <= 1'b1;
      sd_cas_n  <= 1'b1;
      sd_we_n   <= 1'b1;
      sd_ba     <= 2'd0;
      sd_a      <= 12'd0;
      sd_dqm    <= 4'hf;
      sd_dq_out <= 32'd0;
      sd_dq_oe  <= 1'b0;
    end else begin
      sd_cke    <= 1'b1;
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= cmd2;
      sd_ba     <= ba2;
      sd_a      <= a2;
      // DQM stays high until the mode register is loaded.
      sd_dqm    <= ready2 ? 4'h0 : 4'hf;
      sd_dq_out <= write_word;
      sd_dq_oe  <= (cmd2 == C_WRITE);
    end

  // READ RETURN
  reg [CLIENTS-1:0] ret_client_pipe [0:RETURN_DEPTH-1];
  reg [8:0]         ret_col_pipe    [0:RETURN_DEPTH-1];
  reg               ret_last_pipe   [0:RETURN_DEPTH-1];
  reg [1:0]         ret_tag_pipe    [0:RETURN_DEPTH-1];
  integer           k;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (k = 0; k < RETURN_DEPTH; k = k + 1) begin
        ret_client_pipe[k] <= {CLIENTS{1'b0}};
        ret_col_pipe[k]    <= 9'd0;
        ret_last_pipe[k]   <= 1'b0;
        ret_tag_pipe[k]    <= 2'd0;
      end
      ret_valid <= {CLIENTS{1'b0}};
      ret_col   <= 9'd0;
      ret_last  <= 1'b0;
      ret_tag   <= 2'd0;
      ret_data  <= 32'd0;
    end else begin
      ret_client_pipe[0] <= read0 ? client0 : {CLIENTS{1'b0}};
      ret_col_pipe[0]    <= a0[8:0];
      ret_last_pipe[0]   <= read0 && final0;
      ret_tag_pipe[0]    <= tag0;
      for (k = 1; k < RETURN_DEPTH; k = k + 1) begin
        ret_client_pipe[k] <= ret_client_pipe[k-1];
        ret_col_pipe[k]    <= ret_col_pipe[k-1];
        ret_last_pipe[k]   <= ret_last_pipe[k-1];
        ret_tag_pipe[k]    <= ret_tag_pipe[k-1];
      end
      ret_valid <= ret_client_pipe[RETURN_DEPTH-1];
      ret_col   <= ret_col_pipe[RETURN_DEPTH-1];
      ret_last  <= ret_last_pipe[RETURN_DEPTH-1];
      ret_tag   <= ret_tag_pipe[RETURN_DEPTH-1];
      ret_data  <= sd_dq_in;
    end

  // TRACE TAP SOURCES
  assign trace_state       = state;
  assign trace_client      = burst_client;
  assign trace_left        = burst_left;
  assign trace_refresh_due = refresh_due;
  assign trace_command     = {cmd0, ba0, a0};

endmodule
