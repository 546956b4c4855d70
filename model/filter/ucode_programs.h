// Filter programs: builds the microcode ROM image
#ifndef LOBELIA_UCODE_PROGRAMS_H
#define LOBELIA_UCODE_PROGRAMS_H

#include "ucode_asm.h"

namespace filter_isa {

void build_programs(Assembler &m);

}  // namespace filter_isa

#endif
