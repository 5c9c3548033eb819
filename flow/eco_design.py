#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root."""

import json
import sys

source, output = sys.argv[1], sys.argv[2]
design = json.load(open(f'{source}/design.json'))
design['files'] = [f'{source}/{path}' for path in design['files']]
for key in ('files', 'data', 'inc'):
    design['bench'][key] = [f'{source}/{path}' for path in design['bench'][key]]
design['inc'] = [f'{source}/{path}' for path in design['inc']]
design['spec'] = f'{source}/{design["spec"]}'
design['model'] = f'{source}/{design["model"]}'
design['flow']['config'] = 'flow/eco.mk'
design['bench']['plusargs'] = [f'{run} +cases={source}/tests/cases' for run in design['bench']['plusargs']]
with open(output, 'w') as out:
    json.dump(design, out, indent=2)
    out.write('\n')
