// Read-back expander

module rxbuf_expander #(
    parameter EXPAND_RES_PER_CYCLE = 12
) (
    input              clock,
    input              reset_n,

    input              rd_valid,
    input              rd_pair,
    input      [255:0] rd_pair0_data,
    input      [255:0] rd_pair1_data,
    input      [1:0]   rd_slot,
    input      [3:0]   rd_symbol,
    input      [8:0]   rd_prb,
    input              rd_last,

    output             demod_valid,
    output reg [383:0] demod_data,
    output reg [1:0]   demod_slot,
    output reg [3:0]   demod_symbol,
    output reg [8:0]   demod_prb,
    output reg         demod_last,

    output             busy
);

    localparam HALF_WIDTH = 6 * 18;

    // Mantissa times 2^e as a 16-bit value
    function [15:0] expand(input [8:0] mantissa, input [2:0] exponent);
        expand = {{7{mantissa[8]}}, mantissa} << exponent;
    endfunction

    function [6*32-1:0] expand_six(input [HALF_WIDTH-1:0] mantissas, input [2:0] exponent);
        integer re;
        begin
            for (re = 0; re < 6; re = re + 1) begin
                expand_six[32*re+16 +: 16] = expand(mantissas[18*re+9 +: 9], exponent);
                expand_six[32*re +: 16] = expand(mantissas[18*re +: 9], exponent);
            end
        end
    endfunction

    // Final pair select and lane input register
    reg         read_valid;
    reg [218:0] read_word;
    reg [1:0]   read_slot;
    reg [3:0]   read_symbol;
    reg [8:0]   read_prb;
    reg         read_last;

    wire [255:0] selected_word = rd_pair ? rd_pair1_data : rd_pair0_data;

    always @(posedge clock) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= rd_valid;
        end
    end

    always @(posedge clock) begin
        if (rd_valid) begin
            read_word <= selected_word[218:0];
            read_slot <= rd_slot;
            read_symbol <= rd_symbol;
            read_prb <= rd_prb;
            read_last <= rd_last;
        end
    end

    // The header fields come from the calendar with the read, and bit 219 of the
    // exponent field is always zero.
    wire unused_header = ^selected_word[255:219];

    wire [2:0] read_exponent = read_word[218:216];

    reg  demod_pulse;
    wire expander_busy;

    generate
        if (EXPAND_RES_PER_CYCLE == 12) begin : full_rate
            // Expand all twelve REs in one cycle
            always @(posedge clock) begin
                if (!reset_n) begin
                    demod_pulse <= 1'b0;
                end else begin
                    demod_pulse <= read_valid;
                end
            end

            always @(posedge clock) begin
                if (read_valid) begin
                    demod_data[191:0] <= expand_six(read_word[HALF_WIDTH-1:0], read_exponent);
                    demod_data[383:192] <= expand_six(read_word[2*HALF_WIDTH-1:HALF_WIDTH], read_exponent);
                end
            end

            // Clear the header and framing on reset, so no control output is unknown
            always @(posedge clock) begin
                if (!reset_n) begin
                    demod_slot <= 2'd0;
                    demod_symbol <= 4'd0;
                    demod_prb <= 9'd0;
                    demod_last <= 1'b0;
                end else if (read_valid) begin
                    demod_slot <= read_slot;
                    demod_symbol <= read_symbol;
                    demod_prb <= read_prb;
                    demod_last <= read_last;
                end
            end

            assign expander_busy = read_valid;
        end else begin : half_rate
            // Expand REs 0 to 5, then REs 6 to 11 in the next cycle
            reg second_half;

            wire [HALF_WIDTH-1:0] half_word = second_half ? read_word[2*HALF_WIDTH-1:HALF_WIDTH] : read_word[HALF_WIDTH-1:0];
            wire [6*32-1:0] half_expanded = expand_six(half_word, read_exponent);

            always @(posedge clock) begin
                if (!reset_n) begin
                    second_half <= 1'b0;
                    demod_pulse <= 1'b0;
                end else begin
                    second_half <= read_valid;
                    demod_pulse <= second_half;
                end
            end

            always @(posedge clock) begin
                if (read_valid) begin
                    demod_data[191:0] <= half_expanded;
                end
                if (second_half) begin
                    demod_data[383:192] <= half_expanded;
                end
            end

            // Clear the header and framing on reset, so no control output is unknown
            always @(posedge clock) begin
                if (!reset_n) begin
                    demod_slot <= 2'd0;
                    demod_symbol <= 4'd0;
                    demod_prb <= 9'd0;
                    demod_last <= 1'b0;
                end else if (second_half) begin
                    demod_slot <= read_slot;
                    demod_symbol <= read_symbol;
                    demod_prb <= read_prb;
                    demod_last <= read_last;
                end
            end

            assign expander_busy = read_valid || second_half;

            // Reads must come at most every other cycle at this rate
            always @(posedge clock) begin
                if (reset_n) begin
                    assert (!(rd_valid && read_valid));
                end
            end
        end
    endgenerate

    assign demod_valid = demod_pulse & reset_n;

    assign busy = rd_valid || expander_busy || demod_pulse;

    always @(posedge clock) begin
        if (reset_n) begin
            assert (EXPAND_RES_PER_CYCLE == 12 || EXPAND_RES_PER_CYCLE == 6);
        end
    end

endmodule
