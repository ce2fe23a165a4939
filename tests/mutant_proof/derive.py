import pathlib
import sys

# rtl/host_rx.sv with one change, as a module of its own
CHANGES = {
    "clear_count": [
        ("      if (link_clear) begin\n        if (clear_count == 5'd0) begin",
         "      clear_count <= clear_count ^ 5'b10000;\n      if (link_clear) begin\n        if (clear_count == 5'd0) begin"),
        ("          clear_count <= clear_count - 5'd1;", "          clear_count <= (clear_count - 5'd1) ^ 5'b10000;"),
        ("        clear_count <= 5'd31;", "        clear_count <= 5'd31 ^ 5'b10000;"),
    ],
    "short_window": [
        ("        clear_count <= 5'd31;", "        clear_count <= 5'd30;"),
    ],
}

source, change, output = sys.argv[1], sys.argv[2], sys.argv[3]
text = pathlib.Path(source).read_text()
for old, new in [("module host_rx (", "module host_rx_mut (")] + CHANGES[change]:
    if text.count(old) != 1:
        sys.exit(f"derive: '{old.strip()}' found {text.count(old)} times in {source}")
    text = text.replace(old, new)
pathlib.Path(output).write_text(text)
