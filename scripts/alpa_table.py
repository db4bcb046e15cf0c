#!/usr/bin/env python3
"""AL_PA table generator"""

# The 127 valid AL_PA values of FC-AL, in ascending order. The printed functions go between
# the markers in rtl/fcal_pkg.sv.

VALID_ALPA = """
00 01 02 04 08 0F 10 17 18 1B 1D 1E 1F 23 25 26 27 29 2A 2B 2C 2D 2E 31 32 33 34 35 36 39 3A 3C
43 45 46 47 49 4A 4B 4C 4D 4E 51 52 53 54 55 56 59 5A 5C 63 65 66 67 69 6A 6B 6C 6D 6E 71 72 73
74 75 76 79 7A 7C 80 81 82 84 88 8F 90 97 98 9B 9D 9E 9F A3 A5 A6 A7 A9 AA AB AC AD AE B1 B2 B3
B4 B5 B6 B9 BA BC C3 C5 C6 C7 C9 CA CB CC CD CE D1 D2 D3 D4 D5 D6 D9 DA DC E0 E1 E2 E4 E8 EF
""".split()


def main():
    assert len(VALID_ALPA) == 127
    print("  // valid AL_PA by bitmap index (index 0 is the reserved bit)")
    print("  function automatic logic [7:0] alpa_of_index(input logic [6:0] index);")
    print("    case (index)")
    for index, alpa in enumerate(VALID_ALPA, start=1):
        print(f"      7'd{index}: alpa_of_index = 8'h{alpa};")
    print("      default: alpa_of_index = 8'hFF;")
    print("    endcase")
    print("  endfunction")
    print()
    print("  // bitmap index of an AL_PA, 0 when it is not a valid AL_PA")
    print("  function automatic logic [6:0] index_of_alpa(input logic [7:0] alpa);")
    print("    case (alpa)")
    for index, alpa in enumerate(VALID_ALPA, start=1):
        print(f"      8'h{alpa}: index_of_alpa = 7'd{index};")
    print("      default: index_of_alpa = 7'd0;")
    print("    endcase")
    print("  endfunction")


if __name__ == "__main__":
    main()
