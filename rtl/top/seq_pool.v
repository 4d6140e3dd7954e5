module seq_pool #(
    parameter ENTRIES = 48
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         write_valid,
    input  wire [4:0]   write_record,
    input  wire [249:0] write_data,
    output reg  [5:0]   used,

    input  wire [31:0]  record_ready,
    input  wire         take,
    output reg          pick_valid,
    output reg  [4:0]   pick_record,
    output reg  [249:0] pick_data
);

    localparam PAIRS = ENTRIES * (ENTRIES - 1) / 2;

    integer i;
    integer j;

    reg [ENTRIES-1:0] valid;
    reg [4:0]         record [0:ENTRIES-1];
    reg [249:0]       data [0:ENTRIES-1];
    reg [PAIRS-1:0]   elder;
    reg [ENTRIES-1:0] pick;

    // write into the lowest free entry
    reg [ENTRIES-1:0] write_select;
    reg               free_seen;

    always @(*) begin
        write_select = {ENTRIES{1'b0}};
        free_seen = 1'b0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (!valid[i] && !free_seen) begin
                write_select[i] = write_valid;
                free_seen = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            if (write_select[i]) begin
                record[i] <= write_record;
                data[i] <= write_data;
            end
        end
    end

    wire [ENTRIES-1:0] taken = take ? pick : {ENTRIES{1'b0}};

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {ENTRIES{1'b0}};
            used <= 6'd0;
        end else begin
            valid <= (valid & ~taken) | write_select;
            used <= used + {5'd0, write_valid} - {5'd0, take};
        end
    end

    // bit j*(j-1)/2 + i is set while entry i is older than entry j (i < j), and a write makes its entry the youngest
    always @(posedge clk) begin
        for (j = 1; j < ENTRIES; j = j + 1) begin
            for (i = 0; i < j; i = i + 1) begin
                if (write_select[j])
                    elder[j * (j - 1) / 2 + i] <= 1'b1;
                else if (write_select[i])
                    elder[j * (j - 1) / 2 + i] <= 1'b0;
            end
        end
    end

    // The pick is registered a cycle ahead of its use. It leaves out the candidate of the pick in hand, whether or
    // not that one is taken, so the new pick never names an entry or a credit that the one in hand uses up.
    reg [31:0]        record_allow;
    reg [ENTRIES-1:0] eligible;
    reg [ENTRIES-1:0] oldest;
    reg               blocked;
    reg [4:0]         oldest_record;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            record_allow[i] = record_ready[i] && !(pick_valid && pick_record == i[4:0]);
        end
        for (i = 0; i < ENTRIES; i = i + 1) begin
            eligible[i] = valid[i] && record_allow[record[i]];
        end
        for (j = 0; j < ENTRIES; j = j + 1) begin
            blocked = 1'b0;
            for (i = 0; i < ENTRIES; i = i + 1) begin
                if (i < j)
                    blocked = blocked | (eligible[i] & elder[j * (j - 1) / 2 + i]);
                else if (i > j)
                    blocked = blocked | (eligible[i] & ~elder[i * (i - 1) / 2 + j]);
            end
            oldest[j] = eligible[j] & ~blocked;
        end
        oldest_record = 5'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            oldest_record = oldest_record | ({5{oldest[i]}} & record[i]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick <= {ENTRIES{1'b0}};
            pick_record <= 5'd0;
        end else begin
            pick_valid <= |eligible;
            pick <= oldest;
            pick_record <= oldest_record;
        end
    end

    always @(*) begin
        pick_data = 250'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            pick_data = pick_data | ({250{pick[i]}} & data[i]);
        end
    end

endmodule
