import os
import sys

# flops per chain, where chain 1 ends on two falling-edge flops as the stitched chains may
LENGTHS = (23, 31, 17, 40)
FALLING = {1: 2}

PORTS = """  input clk, rst_n, test_mode, scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input [13:0] adc_a_data, adc_b_data;
  input adc_a_dclk, adc_b_dclk, spi_sclk, spi_cs_n, spi_mosi;
  output adc_a_cnv, adc_b_cnv, spi_miso, irq, alarm;"""


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_sample.py FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    lines = ["module taranto_ocm (clk, rst_n, test_mode, scan_en, scan_in, scan_out, adc_a_data, adc_a_dclk,",
             "    adc_a_cnv, adc_b_data, adc_b_dclk, adc_b_cnv, spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq, alarm);",
             PORTS,
             "  wire clk_n, low;"]
    lines += [f"  wire q_{chain}_{position};" for chain, count in enumerate(LENGTHS) for position in range(count)]
    lines += [
             "  sg13g2_inv_1 clock_inverter (.A(clk), .Y(clk_n));",
             "  sg13g2_tielo tie (.L_LO(low));",
             "  assign adc_a_cnv = low;",
             "  assign adc_b_cnv = low;",
             "  assign spi_miso = low;",
             "  assign irq = low;",
             "  assign alarm = low;"]
    rows = ["chain\tposition\tinstance\tedge"]
    for chain, count in enumerate(LENGTHS):
        previous = f"scan_in[{chain}]"
        falling_from = count - FALLING.get(chain, 0)
        for position in range(count):
            name = f"chain{chain}.flop{position}"
            output = f"q_{chain}_{position}"
            edge = "fall" if position >= falling_from else "rise"
            clock = "clk_n" if edge == "fall" else "clk"
            data = f"q_{chain}_{(position + 1) % count}"
            lines.append(f"  sg13g2_sdfrbpq_1 \\{name} (.Q({output}), .CLK({clock}), .RESET_B(rst_n), .D({data}), "
                         f".SCD({previous}), .SCE(scan_en));")
            rows.append(f"{chain}\t{position}\t{name}\t{edge}")
            previous = output
        lines.append(f"  sg13g2_and2_1 scan_out_gate_{chain} (.A({previous}), .B(test_mode), .X(scan_out[{chain}]));")
    lines.append("endmodule")
    with open(os.path.join(folder, "taranto_ocm.v"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "scan_chains.tsv"), "w") as stream:
        stream.write("\n".join(rows) + "\n")
    print(f"sample with chains of {', '.join(str(count) for count in LENGTHS)} flops in {folder}")


if __name__ == "__main__":
    main()
