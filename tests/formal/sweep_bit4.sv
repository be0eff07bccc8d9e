module sweep_bit4 (
    input wire clk,
    input wire rst
);

    wire       active;
    wire [7:0] row;
    wire       done;

    dca_init_sweep u_sweep (
        .clk          (clk),
        .rst          (rst),
        .sweep_active (active),
        .sweep_row    (row),
        .sweep_done   (done)
    );

    // CHANGED COPY
    reg  [8:0] count;
    reg  [8:0] count_next;

    always @* begin
        if (rst) begin
            count_next = 9'd0;
        end else if (!count[8]) begin
            count_next = count + 9'd1;
        end else begin
            count_next = count;
        end
    end

    always @(posedge clk) begin
        count <= count_next ^ 9'd16;
    end

    reg        changed_done;

    always @(posedge clk) begin
        if (rst) begin
            changed_done <= 1'b0;
        end else begin
            changed_done <= count[8];
        end
    end

    wire       changed_active = ~count[8];
    wire [7:0] changed_row = count[7:0];

    // CHECKS
    // The copy's row is the original row with bit 4 flipped on even rows, which maps the
    // 256 rows onto themselves, so both sweeps write every row.
    reg checked = 1'b0;

    always @(posedge clk) begin
        checked <= 1'b1;
    end

    always @* begin
        if (checked) begin
            assert (changed_active == active);
            assert (changed_done == done);
            if (active) begin
                assert (changed_row == (row ^ {3'b000, ~row[0], 4'b0000}));
            end else begin
                assert (row == 8'd0);
                assert (changed_row == 8'd0 || changed_row == 8'd16);
            end
        end
    end

endmodule
