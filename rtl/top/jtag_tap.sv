// JTAG test access port
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,
  output logic [35:0] mbist_select,
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [35:0] mbist_fail
);

  localparam logic [31:0] IDENTIFICATION = 32'h1C9A_7001;
  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL = 4'b0100;
  localparam logic [3:0]  MBIST_STATUS = 4'b0101;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction_shift_next;
  logic [37:0] data_shift;
  logic [37:0] data_shift_next;
  logic [37:0] data_insert;
  logic [37:0] status_capture;
  logic        status_busy;
  logic        status_done;
  logic [35:0] status_fail;

  // Follow TMS through the sixteen states
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // Take each state on the rising edge, cleared straight from TRST
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Update the instruction and MBIST_CTRL on the falling edge, so that they
  // take effect even where TCK stops low in an Update state
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_select <= '0;
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      mbist_select <= data_shift[35:0];
      mbist_start <= data_shift[36];
    end
  end

  // Capture and shift the instruction
  always_comb begin
    case (state)
      CAPTURE_IR: instruction_shift_next = 4'b0001;
      SHIFT_IR:   instruction_shift_next = {tdi, instruction_shift[3:1]};
      default:    instruction_shift_next = instruction_shift;
    endcase
  end

  always_ff @(posedge tck) begin
    instruction_shift <= instruction_shift_next;
  end

  // Synchronize the MBIST status
  cpr_sync u_busy_sync (
    .clk (tck),
    .d   (mbist_busy),
    .q   (status_busy)
  );

  cpr_sync u_done_sync (
    .clk (tck),
    .d   (mbist_done),
    .q   (status_done)
  );

  for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : g_fail_sync
    cpr_sync u_sync (
      .clk (tck),
      .d   (mbist_fail[bit_index]),
      .q   (status_fail[bit_index])
    );
  end

  assign status_capture = {status_busy, status_done, status_fail};

  // Insert TDI at the last bit of the selected register
  always_comb begin
    data_insert = '0;
    case (instruction)
      IDCODE:       data_insert[31] = 1'b1;
      MBIST_CTRL:   data_insert[36] = 1'b1;
      MBIST_STATUS: data_insert[37] = 1'b1;
      default:      data_insert[0] = 1'b1;
    endcase
  end

  // Capture and shift the selected data register
  always_comb begin
    data_shift_next = data_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       data_shift_next = {6'd0, IDENTIFICATION};
        MBIST_CTRL:   data_shift_next = {1'b0, mbist_start, mbist_select};
        MBIST_STATUS: data_shift_next = status_capture;
        default:      data_shift_next = '0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift_next = ({1'b0, data_shift[37:1]} & ~data_insert) | ({38{tdi}} & data_insert);
    end
  end

  always_ff @(posedge tck) begin
    data_shift <= data_shift_next;
  end

  // Launch TDO and its enable on the falling edge, with the enable high only
  // while a register shifts
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo_enable <= (state == SHIFT_DR) | (state == SHIFT_IR);
      if (state == SHIFT_DR) begin
        tdo <= data_shift[0];
      end else if (state == SHIFT_IR) begin
        tdo <= instruction_shift[0];
      end else begin
        tdo <= 1'b0;
      end
    end
  end

endmodule
