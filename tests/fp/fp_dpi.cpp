// C bindings of the FP32 reference for the unit testbench
#include "fp32.h"

extern "C" {

unsigned int dpi_fp_fma(unsigned int a, unsigned int b, unsigned int c)
{
  return fp_fma(a, b, c);
}

unsigned int dpi_fp_recip(unsigned int d)
{
  return fp_recip(d);
}

unsigned int dpi_fp_from_int(int value)
{
  return fp_from_int(value);
}

int dpi_fp_to_int(unsigned int value)
{
  return fp_to_int(value);
}

}
