#!/bin/sh
set -e
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for vt in R L SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs="$libs $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group"
  done
done

# The chains' outputs are not in the RTL's logic, so scan_out comes off both sides, and scan_en
# is held low.
gatesyn ref --top "$TOP" $(for lib in $libs $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib; do echo --lib $lib; done) \
  -G LANES="$LANES" --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt" $RTL_FILES \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# A register that a metal-only change built from a spare flop keeps the spare's name in the
# layout. REGISTER_PAIRS names a file of "spare register" lines, and the copy given to the proof
# takes the register's name.
python3 - "$NETLIST" "$work/in/net.v" "${REGISTER_PAIRS:-}" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
if sys.argv[3]:
    for line in open(sys.argv[3]):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"eqcheck: cannot read pair line: {line.strip()}")
        spare, register = words
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + "\\" + register + " " + m.group(2), text)
        if count != 1:
            sys.exit(f"eqcheck: {spare} is not one instance of the netlist")
        print(f"eqcheck: {spare} is compared as {register}")
head, body = text.split(");", 1)
ports = [p.strip() for p in head.split("(", 1)[1].split(",") if p.strip() != "scan_out"]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(ports)
body = re.sub(r"^\s*output\s+\[15:0\]\s+scan_out;", " wire [15:0] scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PY
cp -r "$STAGES" "$work/in/stages"

# The proof is strict: the netlist has to agree whatever an x of the reference holds. An RTL
# signal that the reference finds left open (x, undriven, full_case) is refused before the proof.
# The reference also writes x as the default of a case that its enclosing branch already covers
# ("x Const") and as the fill of an indexed select ("x Index"); those are left to the strict proof.
grep -E '^x (Const|Index) in ' "$work/in/findings.txt" | sed 's/^/eqcheck: left to the proof: /'
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | grep -vE '^x (Const|Index) in '; then
  echo "eqcheck: the RTL leaves the values above open, so no strict proof is made"
  exit 1
fi
golden_x=free

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [$(echo $libs $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib | sed "s/ /', '/g; s/^/'/; s/$/'/")]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'axi_aclk']"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
