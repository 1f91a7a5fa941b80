// AHB-Lite slave and register bank on fabric_clk.
// A read is answered from the address phase and a write lands at the end of
// its data phase, with no wait states. A register read right behind its own
// write gets the new value through the next-value mux. A CTRL write needs
// one wait state to see its data, and a start then holds the bus until the
// core acknowledges it. The acknowledge carries the core's verdict, so a
// start completes OKAY exactly when the core took it, whatever the resets.
module bgs_ahb_regs (
  input  logic        fabric_clk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        core_in_reset,
  input  logic        core_busy,
  input  logic        core_accept,
  input  logic        acknowledge,
  input  logic        done,
  output logic        request_toggle,
  output logic [6:0]  cell_w,
  output logic [6:0]  cell_h,
  output logic [15:0] lambda,
  output logic [3:0]  iterations
);

  // register index, haddr[4:2]
  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd2;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd3;
  localparam logic [2:0] REG_GEOMETRY = 3'd4;
  localparam logic [2:0] REG_LAMBDA = 3'd5;
  localparam logic [2:0] REG_ITERATIONS = 3'd6;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ERROR,
    STATE_CONTROL,
    STATE_START
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        transfer;
  logic        legal;
  logic [2:0]  index;
  logic        read_enable;
  logic        write_pending;
  logic [2:0]  write_index;
  logic        reset_at_address;
  logic        geometry_legal;
  logic        start_refused;
  logic        request_flip;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_geometry;
  logic        write_lambda;
  logic        write_iterations;
  logic        irq_done;
  logic        irq_enable;
  logic        irq_done_next;
  logic        irq_enable_next;
  logic [6:0]  cell_w_next;
  logic [6:0]  cell_h_next;
  logic [15:0] lambda_next;
  logic [3:0]  iterations_next;
  logic [31:0] read_value;
  logic        read_clk;
  logic        geometry_clk;
  logic        lambda_clk;
  logic        iterations_clk;

  // address phase
  assign transfer = hsel & hready & htrans[1];
  assign index = haddr[4:2];
  assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (haddr[11:5] == 7'd0) & (index != 3'd7);
  assign read_enable = transfer & legal & ~hwrite;

  always_ff @(posedge fabric_clk) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      write_index <= REG_CTRL;
      reset_at_address <= 1'b1;
    end else begin
      write_pending <= transfer & legal & hwrite & (index != REG_CTRL);
      if (transfer) begin
        write_index <= index;
        reset_at_address <= core_in_reset;
      end
    end
  end

  // response
  assign geometry_legal = (cell_w >= 7'd2) & (cell_w <= 7'd64) & (cell_h >= 7'd2) & (cell_h <= 7'd64);
  assign start_refused = core_in_reset | reset_at_address | ~geometry_legal;

  always_comb begin
    state_next = state;
    request_flip = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (transfer && !legal) begin
          state_next = STATE_ERROR;
        end else if (transfer && hwrite && index == REG_CTRL) begin
          state_next = STATE_CONTROL;
        end
      end
      STATE_ERROR: begin
        state_next = STATE_IDLE;
      end
      STATE_CONTROL: begin
        if (!hwdata[0]) begin
          state_next = STATE_IDLE;
        end else if (start_refused) begin
          state_next = STATE_ERROR;
        end else begin
          state_next = STATE_START;
          request_flip = 1'b1;
        end
      end
      STATE_START: begin
        if (acknowledge && core_accept) begin
          state_next = STATE_IDLE;
        end else if (acknowledge) begin
          state_next = STATE_ERROR;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // The second ERROR cycle is STATE_IDLE with hresp still high, so the next
  // address phase is taken at the edge that ends it.
  always_ff @(posedge fabric_clk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= (state_next == STATE_IDLE);
      hresp <= (state_next == STATE_ERROR) | (state == STATE_ERROR);
    end
  end

  // start request
  always_ff @(posedge fabric_clk) begin
    if (!hresetn) begin
      request_toggle <= 1'b0;
    end else if (request_flip) begin
      request_toggle <= ~request_toggle;
    end
  end

  // data phase writes
  assign write_irq_status = write_pending & (write_index == REG_IRQ_STATUS);
  assign write_irq_enable = write_pending & (write_index == REG_IRQ_ENABLE);
  assign write_geometry = write_pending & (write_index == REG_GEOMETRY);
  assign write_lambda = write_pending & (write_index == REG_LAMBDA);
  assign write_iterations = write_pending & (write_index == REG_ITERATIONS);

  // a frame end in the cycle of a DONE write leaves DONE set
  assign irq_done_next = done | (irq_done & ~(write_irq_status & hwdata[0]));
  assign irq_enable_next = write_irq_enable ? hwdata[0] : irq_enable;
  assign cell_w_next = write_geometry ? hwdata[6:0] : cell_w;
  assign cell_h_next = write_geometry ? hwdata[14:8] : cell_h;
  assign lambda_next = write_lambda ? hwdata[15:0] : lambda;
  assign iterations_next = write_iterations ? hwdata[3:0] : iterations;

  // interrupt
  always_ff @(posedge fabric_clk) begin
    if (!hresetn) begin
      irq_done <= 1'b0;
      irq_enable <= 1'b0;
      irq <= 1'b0;
    end else begin
      irq_done <= irq_done_next;
      irq_enable <= irq_enable_next;
      irq <= irq_done_next & irq_enable_next;
    end
  end

  // configuration registers
  clock_gate u_geometry_gate (
    .clk      (fabric_clk),
    .rst_n    (hresetn),
    .enable   (write_geometry),
    .scan_en  (scan_en),
    .gated_clk(geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    if (!hresetn) begin
      cell_w <= 7'd8;
      cell_h <= 7'd8;
    end else begin
      cell_w <= hwdata[6:0];
      cell_h <= hwdata[14:8];
    end
  end

  clock_gate u_lambda_gate (
    .clk      (fabric_clk),
    .rst_n    (hresetn),
    .enable   (write_lambda),
    .scan_en  (scan_en),
    .gated_clk(lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    if (!hresetn) begin
      lambda <= 16'd1024;
    end else begin
      lambda <= hwdata[15:0];
    end
  end

  clock_gate u_iterations_gate (
    .clk      (fabric_clk),
    .rst_n    (hresetn),
    .enable   (write_iterations),
    .scan_en  (scan_en),
    .gated_clk(iterations_clk)
  );

  always_ff @(posedge iterations_clk) begin
    if (!hresetn) begin
      iterations <= 4'd8;
    end else begin
      iterations <= hwdata[3:0];
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    case (index)
      REG_STATUS: begin
        read_value[0] = core_busy;
        read_value[2] = core_in_reset;
      end
      REG_IRQ_STATUS: begin
        read_value[0] = irq_done_next;
      end
      REG_IRQ_ENABLE: begin
        read_value[0] = irq_enable_next;
      end
      REG_GEOMETRY: begin
        read_value[6:0] = cell_w_next;
        read_value[14:8] = cell_h_next;
      end
      REG_LAMBDA: begin
        read_value[15:0] = lambda_next;
      end
      REG_ITERATIONS: begin
        read_value[3:0] = iterations_next;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  clock_gate u_read_gate (
    .clk      (fabric_clk),
    .rst_n    (hresetn),
    .enable   (read_enable),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= read_value;
    end
  end

endmodule
