#!/usr/bin/env python3
"""Write the QSPI port with its hand-over registers reset by CS_n, the design the CS_n timing test must reject."""
import pathlib
import sys

HAND_OVER = """    always @(posedge qspi_sck)
        if (read_done || write_done) begin"""

RESET_BY_CS = """    always @(posedge qspi_sck or posedge qspi_cs_n)
        if (qspi_cs_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            address_high <= 12'h000;
            address_low <= 4'h0;
            low_held <= 1'b0;
            data_high <= 28'h0;
        end else if (read_done || write_done) begin"""


def main():
    if len(sys.argv) != 3:
        print("usage: cs_variant.py rtl/host/qspi_port.v OUTPUT")
        return 2
    source = pathlib.Path(sys.argv[1]).read_text()
    count = source.count(HAND_OVER)
    if count != 1:
        print(f"cs_variant: the hand-over block occurs {count} times in {sys.argv[1]}, expected once")
        return 1
    pathlib.Path(sys.argv[2]).write_text(source.replace(HAND_OVER, RESET_BY_CS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
