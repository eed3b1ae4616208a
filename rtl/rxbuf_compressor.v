// Block floating point compressor

module rxbuf_compressor (
    input          clock,
    input          reset_n,

    input          re_valid,
    input  [3:0]   re_index,
    input  [15:0]  re_i,
    input  [15:0]  re_q,
    input  [8:0]   re_prb,
    input  [1:0]   re_slot,
    input  [3:0]   re_symbol,
    input  [1:0]   re_ring_slot,
    input          re_symbol_last,

    output         wr_announce_valid,
    output [1:0]   wr_announce_bank,
    output [7:0]   wr_announce_row,
    output         wr_valid,
    output [1:0]   wr_bank,
    output [7:0]   wr_row,
    output [255:0] wr_data,

    output         symbol_written,
    output [1:0]   symbol_written_ring_slot,
    output         busy
);

    // Smallest shift at which the rounded value fits in 9 signed bits
    function [2:0] exponent_needed(input signed [15:0] value);
        begin
            if (value >= -16'sd256 && value <= 16'sd255) begin
                exponent_needed = 3'd0;
            end else if (value >= -16'sd513 && value <= 16'sd510) begin
                exponent_needed = 3'd1;
            end else if (value >= -16'sd1026 && value <= 16'sd1021) begin
                exponent_needed = 3'd2;
            end else if (value >= -16'sd2052 && value <= 16'sd2043) begin
                exponent_needed = 3'd3;
            end else if (value >= -16'sd4104 && value <= 16'sd4087) begin
                exponent_needed = 3'd4;
            end else if (value >= -16'sd8208 && value <= 16'sd8175) begin
                exponent_needed = 3'd5;
            end else if (value >= -16'sd16416 && value <= 16'sd16351) begin
                exponent_needed = 3'd6;
            end else begin
                exponent_needed = 3'd7;
            end
        end
    endfunction

    function [2:0] larger(input [2:0] first, input [2:0] second);
        larger = first > second ? first : second;
    endfunction

    // Convergent rounding adds 2^(e-1) - 1 plus bit e of the value
    function [6:0] rounding_constant(input [15:0] value, input [2:0] exponent);
        reg [6:0] half;
        begin
            half = 7'd1 << (exponent - 3'd1);
            if (exponent == 3'd0) begin
                rounding_constant = 7'd0;
            end else if (value[{1'b0, exponent}]) begin
                rounding_constant = half;
            end else begin
                rounding_constant = half - 7'd1;
            end
        end
    endfunction

    function [8:0] shift_and_saturate(input signed [16:0] sum, input [2:0] exponent);
        reg signed [16:0] shifted;
        begin
            shifted = sum >>> exponent;
            if (shifted[16:8] == 9'h000 || shifted[16:8] == 9'h1ff) begin
                shift_and_saturate = shifted[8:0];
            end else if (shifted[16]) begin
                shift_and_saturate = 9'h100;
            end else begin
                shift_and_saturate = 9'h0ff;
            end
        end
    endfunction

    // PRB assembly and running exponent
    reg  [31:0] raw_res [0:11];
    reg  [2:0]  running_exponent;

    wire [2:0] re_exponent = larger(exponent_needed(re_i), exponent_needed(re_q));
    wire [2:0] prb_exponent = re_index == 4'd0 ? re_exponent : larger(running_exponent, re_exponent);
    wire       prb_complete = re_valid && re_index == 4'd11;

    integer store_index;

    always @(posedge clock) begin
        for (store_index = 0; store_index < 12; store_index = store_index + 1) begin
            if (re_valid && re_index == store_index[3:0]) begin
                raw_res[store_index] <= {re_i, re_q};
            end
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            running_exponent <= 3'd0;
        end else if (re_valid) begin
            running_exponent <= prb_exponent;
        end
    end

    // Bank and row of the PRB
    reg [7:0] ring_slot_base;

    always @* begin
        case (re_ring_slot)
            2'd1: ring_slot_base = 8'd69;
            2'd2: ring_slot_base = 8'd138;
            2'd3: ring_slot_base = 8'd207;
            default: ring_slot_base = 8'd0;
        endcase
    end

    wire [7:0] prb_row = ring_slot_base + {1'b0, re_prb[8:2]};

    // Rounding control
    // RE r of a PRB is selected r + 1 cycles after the PRB completes. A new PRB
    // writes its RE r no earlier than that edge, so the buffer is reused in place.
    reg        round_active;
    reg [3:0]  round_index;
    reg [2:0]  round_exponent;
    reg [8:0]  round_prb;
    reg [1:0]  round_slot;
    reg [3:0]  round_symbol;
    reg [1:0]  round_bank;
    reg [7:0]  round_row;
    reg [1:0]  round_ring_slot;
    reg        round_symbol_last;

    wire round_done = round_active && round_index == 4'd11;

    always @(posedge clock) begin
        if (!reset_n) begin
            round_active <= 1'b0;
            round_index <= 4'd0;
            round_exponent <= 3'd0;
            round_prb <= 9'd0;
            round_slot <= 2'd0;
            round_symbol <= 4'd0;
            round_bank <= 2'd0;
            round_row <= 8'd0;
            round_ring_slot <= 2'd0;
            round_symbol_last <= 1'b0;
        end else if (prb_complete) begin
            round_active <= 1'b1;
            round_index <= 4'd0;
            round_exponent <= prb_exponent;
            round_prb <= re_prb;
            round_slot <= re_slot;
            round_symbol <= re_symbol;
            round_bank <= re_prb[1:0];
            round_row <= prb_row;
            round_ring_slot <= re_ring_slot;
            round_symbol_last <= re_symbol_last;
        end else if (round_active) begin
            round_index <= round_index + 4'd1;
            if (round_done) begin
                round_active <= 1'b0;
            end
        end
    end

    // Select one RE and its rounding constants
    reg         select_valid;
    reg         select_last;
    reg [2:0]   select_exponent;
    reg [31:0]  select_re;
    reg [6:0]   select_round_i;
    reg [6:0]   select_round_q;

    always @(posedge clock) begin
        if (!reset_n) begin
            select_valid <= 1'b0;
            select_last <= 1'b0;
            select_exponent <= 3'd0;
        end else begin
            select_valid <= round_active;
            select_last <= round_done;
            select_exponent <= round_exponent;
        end
    end

    reg [31:0] indexed_re;

    always @* begin
        case (round_index)
            4'd0: indexed_re = raw_res[0];
            4'd1: indexed_re = raw_res[1];
            4'd2: indexed_re = raw_res[2];
            4'd3: indexed_re = raw_res[3];
            4'd4: indexed_re = raw_res[4];
            4'd5: indexed_re = raw_res[5];
            4'd6: indexed_re = raw_res[6];
            4'd7: indexed_re = raw_res[7];
            4'd8: indexed_re = raw_res[8];
            4'd9: indexed_re = raw_res[9];
            4'd10: indexed_re = raw_res[10];
            default: indexed_re = raw_res[11];
        endcase
    end

    wire [6:0] round_constant_i = rounding_constant(indexed_re[31:16], round_exponent);
    wire [6:0] round_constant_q = rounding_constant(indexed_re[15:0], round_exponent);

    always @(posedge clock) begin
        if (round_active) begin
            select_re <= indexed_re;
            select_round_i <= round_constant_i;
            select_round_q <= round_constant_q;
        end
    end

    // Add the rounding constant
    reg         sum_valid;
    reg         sum_last;
    reg [2:0]   sum_exponent;
    reg [16:0]  sum_i;
    reg [16:0]  sum_q;

    always @(posedge clock) begin
        if (!reset_n) begin
            sum_valid <= 1'b0;
            sum_last <= 1'b0;
            sum_exponent <= 3'd0;
        end else begin
            sum_valid <= select_valid;
            sum_last <= select_valid && select_last;
            sum_exponent <= select_exponent;
        end
    end

    always @(posedge clock) begin
        if (select_valid) begin
            sum_i <= {select_re[31], select_re[31:16]} + {10'd0, select_round_i};
            sum_q <= {select_re[15], select_re[15:0]} + {10'd0, select_round_q};
        end
    end

    // Shift, saturate and collect the mantissas
    reg [215:0] mantissas;

    wire [8:0] mantissa_i = shift_and_saturate(sum_i, sum_exponent);
    wire [8:0] mantissa_q = shift_and_saturate(sum_q, sum_exponent);

    always @(posedge clock) begin
        if (sum_valid) begin
            mantissas <= {mantissa_i, mantissa_q, mantissas[215:18]};
        end
    end

    // Write port
    reg        announce_pulse;
    reg        write_pulse;
    reg        written_pulse;
    reg [2:0]  write_exponent;
    reg [8:0]  write_prb;
    reg [1:0]  write_slot;
    reg [3:0]  write_symbol;
    reg [1:0]  write_bank;
    reg [7:0]  write_row;
    reg [1:0]  write_ring_slot;
    reg        write_symbol_last;

    always @(posedge clock) begin
        if (!reset_n) begin
            announce_pulse <= 1'b0;
            write_pulse <= 1'b0;
            written_pulse <= 1'b0;
            write_exponent <= 3'd0;
            write_prb <= 9'd0;
            write_slot <= 2'd0;
            write_symbol <= 4'd0;
            write_bank <= 2'd0;
            write_row <= 8'd0;
            write_ring_slot <= 2'd0;
            write_symbol_last <= 1'b0;
        end else begin
            announce_pulse <= select_valid && select_last;
            write_pulse <= sum_last;
            written_pulse <= sum_last && write_symbol_last;

            // Move the tag on when its last RE is selected
            if (round_done) begin
                write_exponent <= round_exponent;
                write_prb <= round_prb;
                write_slot <= round_slot;
                write_symbol <= round_symbol;
                write_bank <= round_bank;
                write_row <= round_row;
                write_ring_slot <= round_ring_slot;
                write_symbol_last <= round_symbol_last;
            end
        end
    end

    assign wr_announce_valid = announce_pulse & reset_n;
    assign wr_announce_bank = write_bank;
    assign wr_announce_row = write_row;
    assign wr_valid = write_pulse & reset_n;
    assign wr_bank = write_bank;
    assign wr_row = write_row;
    assign wr_data = {21'd0, write_slot, write_symbol, write_prb, 1'b0, write_exponent, mantissas};

    assign symbol_written = written_pulse;
    assign symbol_written_ring_slot = write_ring_slot;

    assign busy = round_active || select_valid || sum_valid || announce_pulse || write_pulse || written_pulse;

    // Invariants
    always @(posedge clock) begin
        if (reset_n) begin
            assert (!(re_valid && re_index > 4'd11));
            assert (!(prb_complete && round_active && !round_done));
            assert (!(prb_complete && re_ring_slot == 2'd3));
        end
    end

endmodule
