// One element of a flat vector, chosen by index as an AND-OR of one-hot terms
module iqm_select #(
    parameter WIDTH = 8,
    parameter COUNT = 4
) (
    input      [WIDTH*COUNT-1:0] data,
    input      [5:0]             index,
    output reg [WIDTH-1:0]       selected
);

    integer i;

    always @* begin
        selected = {WIDTH{1'b0}};
        for (i = 0; i < COUNT; i = i + 1) begin
            selected = selected | (data[WIDTH*i +: WIDTH] & {WIDTH{index == i[5:0]}});
        end
    end

endmodule
