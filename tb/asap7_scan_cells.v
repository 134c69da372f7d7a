// Two-state models of the ASAP7 scan flops and clock gates, for Verilator
//
// The kit's sequential models are built on UDP tables, and their flops race in
// a shift chain under Verilator. These follow the same cell functions with
// nonblocking updates.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end

endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end

endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end

endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end

endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;

    reg enable_latched;

    always @* begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;

    reg enable_latched;

    always @* begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;

    reg enable_latched;

    always @* begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;

    reg enable_latched;

    always @* begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;

    reg enable_latched;

    always @* begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
