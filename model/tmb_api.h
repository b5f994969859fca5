#ifndef TMB_API_H
#define TMB_API_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

/* Handles are plain pointers so that they pass as a chandle through DPI.
   Packed vectors use the readout row layout: lane l in bits 12l+11:12l of
   twelve words, GEM slot s in bits 14s+13:14s of four words, word 0 lowest. */

/* MODEL */
void* tmb_model_create(void);
void tmb_model_destroy(void* model);
void tmb_model_reset(void* model);

void tmb_model_set_weights(void* model, uint32_t weights);
void tmb_model_set_threshold(void* model, uint32_t threshold);
void tmb_model_set_stretch(void* model, uint32_t stretch);
void tmb_model_set_lut_entry(void* model, uint32_t template_index, uint32_t address, uint32_t value);
void tmb_model_set_gem_map_entry(void* model, uint32_t slot, uint32_t address, uint32_t value);

void tmb_model_step(void* model, const uint16_t* lane_words, uint32_t lane_used, const uint16_t* gem_slots,
                    uint32_t gem_used, uint32_t* primitives);
void tmb_model_step_packed(void* model, const uint32_t* lanes, uint32_t lane_used, const uint32_t* gem,
                           uint32_t gem_used, uint32_t* primitives);

void tmb_model_image(void* model, uint32_t* image);
void tmb_model_key_score(void* model, uint32_t key, uint32_t* rank, uint32_t* template_index);
void tmb_model_winner(void* model, uint32_t index, uint32_t* found, uint32_t* key, uint32_t* template_index,
                      uint32_t* rank);
unsigned long long tmb_model_third_key_cases(void* model);

uint32_t tmb_lane_word_check(uint32_t word, uint32_t expected_bx2);
uint32_t tmb_primitive_check(uint32_t word);

/* GENERATOR */
void* tmb_generator_create(unsigned long long seed);
void tmb_generator_destroy(void* generator);
void tmb_generator_configure(void* generator, double track_rate, double slope_min, double slope_max,
                             double scattering, double background_density, double late_fraction);
void tmb_generator_add_track(void* generator, double position, double slope, uint32_t late_mask);

uint32_t tmb_generator_next(void* generator, uint16_t* lane_words, uint16_t* gem_slots);
uint32_t tmb_generator_next_packed(void* generator, uint32_t* lanes, uint32_t* gem);

uint32_t tmb_generator_truth_count(void* generator);
void tmb_generator_truth(void* generator, uint32_t index, int32_t* key, int32_t* slope_eighths,
                         uint32_t* layers, uint32_t* late);

#ifdef __cplusplus
}
#endif

#endif
