// The DPI header that Verilator writes and our own C header must declare the
// same functions, or this file does not compile.
#include "Vdpi_check__Dpi.h"
#include "../tmb_api.h"
