{
  "top": "bank_256x64",
  "files": ["tests/cases/no_256x64/bank_256x64.sv"],
  "macros": ["fakeram_256x64"],
  "flow": {"sdc": ["tests/cases/no_256x64/bank_256x64.sdc"]}
}
