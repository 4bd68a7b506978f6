module hydrus_rob_banks (
    input  logic          clk,
    input  logic          rst_n,

    input  logic          land_valid,
    input  logic [8:0]    land_slot,
    input  logic [1:0]    land_beat,
    input  logic [127:0]  land_data,

    input  logic [15:0]   read_banks,
    input  logic [7:0]    read_address_even,
    input  logic [7:0]    read_address_odd,
    output logic [1023:0] read_data
);

    logic [15:0] write_valid;
    logic        read_stall;
    logic [15:0] bank_read;

    // a beat write takes its bank, and the whole readout access waits a cycle
    assign read_stall = |(read_banks & write_valid);
    assign bank_read = read_stall ? 16'd0 : read_banks;

    // armed by the first reset, so a random start cannot fire the assertion
    logic armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            armed <= 1'b1;
    end

    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
        logic        select;
        logic [7:0]  write_address;
        logic [63:0] write_data;

        // distribution registers, bank {slot[0], beat, half}
        assign select = land_valid && {land_slot[0], land_beat} == 3'(bank >> 1);

        always_ff @(posedge clk) begin
            if (!rst_n)
                write_valid[bank] <= 1'b0;
            else
                write_valid[bank] <= select;
        end

        always_ff @(posedge clk) begin
            // address and data wait only for the slot's parity, not for the beat number
            if (land_valid && land_slot[0] == 1'(bank >> 3)) begin
                write_address <= land_slot[8:1];
                write_data <= land_data[64 * (bank % 2) +: 64];
            end
        end

        hydrus_sram_256x64 u_bank (
            .clk        (clk),
            .enable     (write_valid[bank] || bank_read[bank]),
            .write      (write_valid[bank]),
            .address    (write_valid[bank] ? write_address : (bank >= 8 ? read_address_odd : read_address_even)),
            .write_data (write_data),
            .read_data  (read_data[64 * bank +: 64])
        );

        // no bank is written and read in one cycle
        assert property (@(posedge clk) disable iff (!armed || !rst_n) !(write_valid[bank] && bank_read[bank]));
    end

endmodule
