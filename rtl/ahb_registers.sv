// AHB-Lite slave with the fabric-side registers and the interrupt.
module ahb_registers #(
  parameter int NUM_STREAMS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // core-side access through the crossing
  output logic        core_request,
  output logic        core_write,
  output logic [9:0]  core_address,
  output logic [16:0] core_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_in_reset,
  input  logic        link_in_reset,

  // interrupt events
  input  logic        line_drop_event,
  input  logic        ack_drop_event,
  input  logic        crc_error_event,
  input  logic        frame_done_event
);

  localparam logic [31:0] ID_VALUE = 32'h5556_0002;

  localparam logic [9:0] ADDRESS_ID         = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS     = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h003;

  typedef enum logic [2:0] {
    STATE_IDLE,           // no data phase, or one that ends in this cycle
    STATE_FABRIC_WRITE,   // write data phase of a fabric-side register
    STATE_CORE_WAIT_LOW,  // previous acknowledgment still high
    STATE_CORE_WAIT_ACK,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t      state;
  logic [9:0]  data_address;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic        core_was_in_reset;
  logic        link_was_in_reset;

  // ADDRESS PHASE DECODE
  logic       transfer;
  logic [9:0] word_address;
  logic       word_size;
  logic       core_side;
  logic       stream_space;
  logic [1:0] stream_index;
  logic [2:0] stream_register;
  logic [31:0] fabric_value;

  assign transfer        = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_address    = ahb_haddr[11:2];
  assign word_size       = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
  assign stream_space    = word_address[9:5] == 5'b00010;
  assign stream_index    = word_address[4:3];
  assign stream_register = word_address[2:0];
  assign core_side       = (word_address >= 10'h004 && word_address <= 10'h006)
                        || (stream_space && stream_index < 2'(NUM_STREAMS) && stream_register <= 3'd5);

  always_comb begin
    case (word_address)
      ADDRESS_ID:         fabric_value = ID_VALUE;
      ADDRESS_STATUS:     fabric_value = {26'd0, 2'(NUM_STREAMS), 2'b00, link_in_reset, core_in_reset};
      ADDRESS_IRQ_STATUS: fabric_value = {27'd0, irq_status};
      ADDRESS_IRQ_ENABLE: fabric_value = {27'd0, irq_enable};
      default:            fabric_value = 32'd0;
    endcase
  end

  // TRANSFER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= STATE_IDLE;
      data_address    <= 10'd0;
      ahb_hrdata      <= 32'd0;
      core_request    <= 1'b0;
    end else begin
      case (state)
        STATE_CORE_WAIT_LOW: begin
          if (core_in_reset) begin
            state <= STATE_ERROR_FIRST;
          end else if (!core_acknowledge) begin
            core_request <= 1'b1;
            state        <= STATE_CORE_WAIT_ACK;
          end
        end
        STATE_CORE_WAIT_ACK: begin
          if (core_in_reset) begin
            core_request <= 1'b0;
            state        <= STATE_ERROR_FIRST;
          end else if (core_acknowledge) begin
            core_request <= 1'b0;
            ahb_hrdata   <= core_read_data;
            state        <= STATE_IDLE;
          end
        end
        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_SECOND;
        end
        default: begin
          if (transfer) begin
            data_address <= word_address;
            ahb_hrdata   <= fabric_value;
            if (!word_size || (core_side && core_in_reset)) begin
              state <= STATE_ERROR_FIRST;
            end else if (core_side) begin
              state <= STATE_CORE_WAIT_LOW;
            end else if (ahb_hwrite) begin
              state <= STATE_FABRIC_WRITE;
            end else begin
              state <= STATE_IDLE;
            end
          end else begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ACCESS INTO THE CORE
  // The core can decode an access in any cycle until it has seen the request drop, and a fabric
  // reset drops the request at once. Address, direction and write data therefore have no reset.
  // They load only at a transfer, which the bus presents only while no core access is in
  // progress, and never while the fabric is in reset.
  logic data_phase;

  always_ff @(posedge clk) begin
    if (transfer && rst_n) begin
      core_write   <= ahb_hwrite;
      core_address <= word_address;
    end
  end

  always_ff @(posedge clk) begin
    data_phase <= transfer & rst_n;
  end

  always_ff @(posedge clk) begin
    if (data_phase) begin
      core_write_data <= ahb_hwdata[16:0];
    end
  end

  assign ahb_hreadyout = !(state == STATE_CORE_WAIT_LOW || state == STATE_CORE_WAIT_ACK || state == STATE_ERROR_FIRST);
  assign ahb_hresp     = state == STATE_ERROR_FIRST || state == STATE_ERROR_SECOND;

  // INTERRUPT REGISTERS
  logic       write_irq_status;
  logic       write_irq_enable;
  logic [4:0] irq_events;

  assign write_irq_status = state == STATE_FABRIC_WRITE && data_address == ADDRESS_IRQ_STATUS;
  assign write_irq_enable = state == STATE_FABRIC_WRITE && data_address == ADDRESS_IRQ_ENABLE;
  assign irq_events       = {frame_done_event,
                             (!core_in_reset && core_was_in_reset) || (!link_in_reset && link_was_in_reset),
                             crc_error_event, ack_drop_event, line_drop_event};

  // An event in the cycle of a clearing write stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status        <= 5'd0;
      irq_enable        <= 5'd0;
      core_was_in_reset <= 1'b0;
      link_was_in_reset <= 1'b0;
      irq               <= 1'b0;
    end else begin
      if (write_irq_status) begin
        irq_status <= (irq_status & ~ahb_hwdata[4:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      if (write_irq_enable) begin
        irq_enable <= ahb_hwdata[4:0];
      end
      core_was_in_reset <= core_in_reset;
      link_was_in_reset <= link_in_reset;
      irq               <= |(irq_status & irq_enable);
    end
  end

endmodule
