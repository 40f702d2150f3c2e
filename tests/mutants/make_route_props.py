# Derive the proof copy of ccp_regress for mutant 98: the RTL as it stands, with an input that says the
# mutant's chroma read data would differ, and the assertion that the unit does not take chroma data then
import sys
rtl, out = sys.argv[1], sys.argv[2]
text = open(rtl).read()
port = "  input  logic [63:0] chroma_rdata,\n"
assert text.count(port) == 1
text = text.replace(port, port + "  input  logic        proof_rdata_differs,\n")
body, tail = text.rsplit("endmodule", 1)
props = """
  // chroma_current is the only reader of chroma_rdata
  always_comb begin
    assert (!(proof_rdata_differs && chroma_land));
  end

"""
open(out, "w").write(body + props + "endmodule" + tail)
