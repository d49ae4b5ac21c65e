// Reserved-tone list of a lane in merge order: 128 entries of {first, rank, tone},
// read a row of four entries at a time by the merge or by the updater
module cfr_lane_list (
    input  logic             clk,
    input  logic             reset,
    input  logic             test_enable,

    // list build
    input  logic             write,
    input  logic [6:0]       write_index,
    input  logic [19:0]      write_entry,

    // merge
    input  logic [4:0]       row_index,
    output logic [3:0][19:0] row_data,

    // updater
    input  logic             update_owner,
    input  logic [6:0]       list_index,
    output logic [11:0]      list_tone,
    output logic [6:0]       list_rank
);

    logic [127:0]      entry_clk;
    logic [127:0][19:0] entry;
    logic [4:0]        read_row;
    logic [1:0]        pick;

    // one clock gate per entry, opened for its write
    for (genvar j = 0; j < 128; j++) begin : gen_entry
        clock_gate u_gate (
            .clk         (clk),
            .enable      ((write && write_index == j) || reset),
            .test_enable (test_enable),
            .gated_clk   (entry_clk[j])
        );

        logic [19:0] stored;

        always_ff @(posedge entry_clk[j]) begin
            stored <= write_entry;
        end

        assign entry[j] = stored;
    end

    assign read_row = update_owner ? list_index[6:2] : row_index;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++)
            row_data[i] <= entry[{read_row, i[1:0]}];
        pick <= list_index[1:0];
    end

    assign list_tone = row_data[pick][11:0];
    assign list_rank = row_data[pick][18:12];

endmodule
