// Behavioural SPI slave with the register map and status byte of the image.
`timescale 1ns/1fs
module tb_spi_slave (
  input  logic sclk,
  input  logic cs_n,
  input  logic mosi,
  output tri   miso
);

  real execute_ns = 150.0;                         // processing side reply time
  bit  processing_reset = 1'b0;
  bit  bx_present = 1'b1;
  bit  phase_loaded = 1'b1;
  bit  on_crystal = 1'b0;
  bit  lanes_aligned = 1'b1;
  int  fault = 0;                                  // 1 done survives a reset, 2 stray status bit, 3 wrong data

  logic [15:0] registers [256];
  logic done = 1'b0;
  logic refused = 1'b0;
  logic drive = 1'b0;
  logic value = 1'b0;

  assign miso = drive ? value : 1'bz;

  initial defaults();

  function automatic void defaults();
    for (int i = 0; i < 256; i++) registers[i] = 16'h0000;
    registers[8'h00] = 16'h7E58;
    registers[8'h03] = 16'd6340;
    registers[8'h04] = 16'd4095;
    registers[8'h05] = 16'd240;
    registers[8'h06] = 16'hFFFF;
    registers[8'h07] = 16'h00FF;
    registers[8'h08] = 16'd5;
    registers[8'h09] = 16'd4000;
    registers[8'h0A] = 16'd64;
    done = 1'b0;
    refused = 1'b0;
  endfunction

  function automatic logic [7:0] status_byte();
    return {done, processing_reset, refused, bx_present, phase_loaded, (fault == 2) ? 3'b001 : 3'b000};
  endfunction

  // SHIFT REGISTER
  int          count;
  logic [7:0]  opcode;
  logic [31:0] shift;
  logic [7:0]  head_status;
  logic [23:0] reply;
  logic [15:0] read_data;
  int          command_number = 0;

  always @(negedge cs_n) begin
    count = 0;
    head_status = status_byte();
    drive = 1'b1;
    value = head_status[7];
  end

  always @(posedge cs_n) drive = 1'b0;

  always @(posedge sclk) if (!cs_n) begin
    shift = {shift[30:0], mosi};
    count++;
    if (count == 8) opcode = shift[7:0];
    if (opcode == 8'h02 && count == 40) hand_over(1'b1, shift[31:16], shift[15:0]);
    if (opcode == 8'h03 && count == 24) hand_over(1'b0, shift[15:0], 16'h0);
    if (opcode == 8'h03 && count == 32) reply = {status_byte(), read_data};
  end

  always @(negedge sclk) if (!cs_n) begin
    if (count < 8) value = head_status[7 - count];
    else if (opcode == 8'h03 && count >= 32 && count < 56) value = reply[55 - count];
    else value = 1'b0;
  end

  // REGISTER MAP
  function automatic logic [15:0] register_mask(logic [7:0] address);
    case (address)
      8'h02:                      return 16'h0001;
      8'h03, 8'h04:               return 16'h1FFF;
      8'h05:                      return 16'h03FF;
      8'h06, 8'h09, 8'h0A:        return 16'hFFFF;
      8'h07:                      return 16'h00FF;
      8'h08:                      return 16'h0007;
      default:                    return 16'h0000;
    endcase
  endfunction

  // Counters are cleared by any write. PHASE_OFFSET takes only a whole word of 5 to 7.
  function automatic void register_write(logic [7:0] address, logic [15:0] data);
    if (address >= 8'h10 && address <= 8'h17) registers[address] = 16'h0000;
    else if (address == 8'h08) begin
      if (data >= 16'd5 && data <= 16'd7) registers[address] = data;
    end else registers[address] = data & register_mask(address);
  endfunction

  // PROCESSING SIDE
  task automatic hand_over(logic is_write, logic [15:0] address, logic [15:0] data);
    int number;
    done = 1'b0;
    refused = 1'b0;
    if (processing_reset) begin
      refused = 1'b1;
      return;
    end
    command_number++;
    number = command_number;
    fork
      begin
        #(execute_ns);
        if ((!processing_reset || fault == 1) && number == command_number) begin
          if (is_write && address[15:8] == 0) register_write(address[7:0], data);
          else if (!is_write && address == 16'h0001)
            read_data = {12'b0, lanes_aligned, phase_loaded, on_crystal, bx_present};
          else if (!is_write) read_data = registers[address[7:0] + ((fault == 3) ? 1 : 0)];
          done = 1'b1;
        end
      end
    join_none
  endtask

  always @(posedge processing_reset) if (fault != 1) begin
    done = 1'b0;
    command_number++;
  end

endmodule
